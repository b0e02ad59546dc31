Why the layout did not repeat: cell mirroring in hash order
===========================================================

route-04 to route-08 came out a few picoseconds apart after detailed
routing (setup at SS in gen4 on the release database +9.4, +11.5, +7.8 and
+12.3 ps), and the hold ECO chose 142 delay cells in route-07 and 147 in
route-08. The records put this down to detailed routing at 8 threads. They
had compared the flow's reports, which matched up to detailed routing, but
not the databases.

Where the runs part
-------------------

route-07 (build of commit 432563f) and route-08 (a6bae4d) ran the same flow
scripts. Their databases are byte for byte the same through
``6_1_tree.odb`` and differ from ``6_cts.odb`` on. The two logs of
flow/cts_repair.tcl differ in one line, the mirror count of
optimize_mirroring after the repairs::

   route-07  [INFO DPL-0020] Mirrored 34100 instances
   route-08  [INFO DPL-0020] Mirrored 34099 instances

Every repair, the legalization and its displacement figures are the same.
One cell in another orientation moves its pins, and every later repair,
the global route and the detailed route then start from different layouts.

We ran flow/cts_repair.tcl four times on route-08's ``6_1_tree.odb`` at 4
threads, two with address space layout randomization as the machine has it
and two under ``setarch -R``:

.. list-table::
   :header-rows: 1

   * - Run
     - Mirrored
     - HPWL after
   * - a1
     - 34,102
     - 446,165.7 um
   * - a2
     - 34,099
     - 446,165.6 um
   * - n1 (no randomization)
     - 34,099
     - 446,165.6 um
   * - n2 (no randomization)
     - 34,100
     - 446,165.9 um

The rest of each log was the same, and the four databases all differed.

Cause
-----

optimize_mirroring (OpenROAD's dpl, OptMirror.cpp) keeps each net's box in
an ``std::unordered_map<odb::dbNet*, NetBox>``, copies the map into a vector
and sorts it by half-perimeter with ``std::ranges::sort``, which is not
stable. Nets of equal half-perimeter keep the map's order, which is the
hash order of their addresses. The candidates are taken in that order and
mirrored greedily, so one net in another place changes which cells flip.
The addresses of the nets that the repairs create depend on the other
threads' allocations as well, so turning off randomization did not fix it.
Stages with no new nets before the mirroring (placement, the tree) happened
to repeat.

Fix
---

mirror_cells in flow/load.tcl is the same greedy pass with ties broken by
net name: nets over 100 pins, supply and special nets left out, candidates
from the widest nets first, a cell mirrored when the summed half-perimeter
of its nets does not grow. It replaces optimize_mirroring in every stage of
the flow. Two runs of flow/cts_repair.tcl with it gave identical databases
(md5 7341e8d818c820a0ba49e807ad53303b)::

   mirror_cells: 34097 of 89900 candidates mirrored, half-perimeter 454053.2 um to 446165.5 um

which is the built-in pass's result to within 0.4 um of half-perimeter.

Two clean runs
--------------

With mirror_cells in every stage, two clean clones of commit a5b4105 ran the
flow side by side on the same machine from empty build folders (route-09 to
the end of the flow, and route-09r to the global route). Every database
they wrote, from the synthesized netlist to ``7_1_groute.odb``, the input
of detailed routing, is the same byte for byte in both::

   1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_1_global.odb 5_2_stitch.odb
   place.odb 6_1_tree.odb 6_cts.odb 6_3_shift.odb 7_0_groute.odb 7_1_groute.odb: same

Since the flow now mirrors differently, its layout is no longer route-08's,
and route-08's base layers cannot be rebuilt from committed files. The base
layers of record for release 2.2 therefore move to route-09
(runs/route-09.rst).

Detailed routing
----------------

Whether detailed routing at a pinned 8 threads repeats by itself could not
be told from earlier runs, since their inputs differed. A rerun of route-08's
detailed routing on its own ``7_1_groute.odb`` was stopped by the kernel's
out-of-memory killer after 30 minutes (34.4 GB), while other jobs shared the
machine, and gave no answer.

route-10 (runs/route-10.rst), a clean clone of a later commit with the same
flow scripts, answered it. Its ``7_1_groute.odb`` equals route-09's, and so
do its ``7_route.odb``, written by detailed routing at 8 threads, and its
``final.odb`` (``cmp`` on the two files found no difference), with the same
violation count after every iteration in both routers' logs. At a pinned
8 threads the router repeats, and the whole flow up to the release
database now does. The cell decisions after detailed routing are replayed
from eco/lists in any case.
