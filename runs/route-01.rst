First full pass to GDS
======================

Run route-01 is ``make signoff`` in a fresh clone of commit 9e510de, the frozen
RTL of d5a2fdb with the flow through GDS. It ran from synthesis to detailed
routing in one go (05:29 to 07:00). The ECO stage then failed twice on the
routed database, and each time the clone took the fixed script (commits
c7ab450 and 8c8d0a8) and ``make signoff`` went on from the ECO stage, which
are the only stages that ran again. Every figure here comes from this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 86,838 cells, 18,627 um2
     - 3 min
   * - floorplan to placement
     - 53.0% at floorplan (53.6% with taps), setup met on estimates
     - 9 min
   * - clock tree and repair
     - 4,267 hold buffers, setup met, 61% of the core
     - 6 min
   * - global routing and repair
     - no overflow (19.5% of resources), setup -46.1 ps, hold +3.4 ps
     - 10 min
   * - detailed routing
     - 0 violations after 6 iterations, 529,520 um of wire, 951,779 vias,
       35 GB peak at 8 threads
     - 63 min
   * - ECO (flavour swaps)
     - setup -53.4 to +5.5 ps at SS with 124 swaps, hold +0.3 ps at FF, on the
       flow's extraction
     - 6 min
   * - final and GDS
     - 21,641 um2 of cells
     - 4 min

Wire length by layer (um): M2 117,847, M3 181,231, M4 103,779, M5 63,259,
M6 45,396, M7 18,005.

ECO failures
------------

The first ECO ran the resizer's flavour swaps on the routed database. Its
swap callback crashed in the global router (signal 11 in addDirtyNet), since
no global routing had run in that session. With incremental global routing
opened first, the swaps went through, but the router then dropped the wires of
every net on a swapped cell, and the sign-off run that followed found 340 open
nets (lvs opens and parasitics on every corner). That run was stopped. The
ECO now finds the swaps in one session and makes them with odb alone in
flow/eco_apply.py, which checks that every multi-pin net keeps its wires.

Sign-off
--------

See the README for the verdict and signoff/pending for every miss.
