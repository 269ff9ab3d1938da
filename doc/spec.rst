.. ============================================================================
.. spec.rst
.. Specification of the vse_tile filtered search engine
.. ============================================================================

=============================
vse_tile Specification
=============================

1 Design
========

(Sections 1 to 3 and 5 to 9 are completed from the plan.)

4 Operation
===========

This section defines the results exactly. The reference model in ``model/``
follows it step for step, and the testbench compares every frame with it.

4.1 Definitions
---------------

``bits(n)`` is the 8-bit vector of node *n*'s term bits, bit *t* from bitmap
*t*. A node passes the query's predicate when all three conditions hold:

* ``bits(n) & require == require``
* ``bits(n) & exclude == 0``
* ``any == 0`` or ``bits(n) & any != 0``

The distance ``d(n)`` is the sum over the 128 elements of
``(q[i] - v_n[i])**2``, with both operands signed INT8. It is at most
128 * 255**2 = 8,323,200 and fits in 23 bits.

The beam holds up to 16 entries of distance, ID and an expanded flag, sorted
by distance and then by ID, both ascending. An insert with the beam full
replaces the last entry when the new pair (distance, ID) is smaller, and is
dropped otherwise. No ID is inserted twice in one query.

4.2 Query Start
---------------

The header reserves a slot, and the intake writes the vector into the slot's
four words of the query store. The scan then counts the passing nodes over all
32768 nodes, a row of the eight bitmaps per cycle, while the slot's visited set
is cleared. With one slot waiting, the scan serves it as soon as the port is
free. When the count is below BRUTE_THRESHOLD the query runs as a brute scan
(4.3), otherwise as a graph walk (4.4). The registers are read when the count
completes.

4.3 Brute Scan
--------------

A second pass of the scan reads the rows again in ascending order and writes
the ID of every passing node into the slot's candidate queue, in ascending ID
order. The walker fetches each vector and inserts each distance into the beam.
The query ends when every passing node has been inserted. The result is the 16
passing nodes with the smallest (distance, ID), or all of them when fewer pass.

4.4 Graph Walk
--------------

The walk keeps a visited set and an expansion count. To *test* an entry *n* is
to note whether *n* was already visited, then add *n* to the set. To *expand*
node *x* is the following.

1. Fetch the list of *x*. Skip each empty entry. Test the others in list
   order (entry 0 first).
2. An entry that passes and was not visited is *new*.
3. An entry that fails and was not visited is a *two-hop candidate*.
4. The pass count is the number of tested entries that pass, whether visited
   or not. An entry that appears twice counts twice.
5. When the pass count is below MIN_PASS, fetch the list of each two-hop
   candidate in the order it was found, and test its entries in list order.
   Entries that pass and were not visited are new. Nothing found in these
   lists is expanded two hops again.
6. Fetch the vector of each new node and insert its distance into the beam,
   unexpanded.

The walk runs as below.

1. Test the entry node E. If it passes, its distance is inserted into the beam
   with the expanded flag set.
2. Expand E. The expansion count is then 1.
3. Once every distance of the last expansion is in the beam, take the first
   unexpanded beam entry. Stop when there is none, or when the count has
   reached ``max_expand`` + 1.
4. Set the entry's expanded flag, expand it, add one to the count, and go to
   step 3.

The result is the beam at the stop, best first.

4.5 Properties
--------------

The result does not depend on memory latency, on the order in which read
data returns, or on the other slot, because every expansion decision waits for
all of its distances and the beam order is total. The reference model can
therefore predict every frame exactly.

A walk is bound by memory latency. A brute scan is bound by the lanes, at one
distance per 128 / LANES cycles, because the second pass runs ahead of the
vector fetches into the candidate queue.
