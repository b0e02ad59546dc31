route-10: make signoff with held ECO routing, and the base layers rebuilt
========================================================================

route-10 is the first ``make signoff`` with the change lists replayed, the
hold ECOs and the revision routed with every other net held, and the
stages after the release database run in lanes (flow/signoff.sh). It
rebuilt release 2.2's base layers exactly, but stopped at the revision's
routing; the stages that this left out were then run by their own make
targets in the same build. It is therefore not the one ``make signoff``
within 5 hours that release 2.3 asks for, though it gives that timeline
stage by stage.

What was run
------------

A clean clone of commit baa89d9 with an empty build folder ran ``make
signoff SIGNOFF_RECORD=--record`` from 12:02:40 on 2026-12-27, at 4 threads
(8 for detailed routing). During its global routing (12:40 to 12:49) the
clone was fast-forwarded to b23d20b, which changes only files that make
reads after the release database (eco/route.tcl, eco/spares.tcl,
eco/spares.mk, flow/signoff.mk, flow/signoff.sh) and keeps the text of the
signoff recipe that make had already read, so the stages that followed ran
b23d20b's scripts. Trials of held routing on older databases (below) ran on
the same machine until 12:48 and slowed the global routing (72 minutes
against route-09's 62).

At 15:00 the revision's routing stopped (see "The revision"), and make
signoff ended at 15:40 with status 1 once its other stages were done. The
fix went in as commit 595f41f, and from 15:18 a shell driver (not
committed) ran in the same build, at that commit, the stages left out,
writing to the same timeline with "(continued at COMMIT)":

.. code-block:: text

   make build/revision/eco.odb
   make revision-check
   make -j2 revision
   make signoff-checks-layout
   make signoff-revision SIGNOFF_RECORD=--record        (after the release database's sign-off)
   make signoff-checks-timing                           (after the revision's sign-off)
   make -o build/eco/eco.odb -o build/eco/eco.gds -o build/eco/eco.def signoff-eco SIGNOFF_RECORD=--record
   make release

The ``-o`` keeps the hold ECO's database as built, since the new commit
touched eco/route.tcl and eco/route_held.py, which its rule names; their
change is for the revision's top layer alone. The revision's sign-off first
failed at once: signoff refuses ``--release`` with ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own").
Commit 8fd3f40 signs the revision off without the release bars in make
signoff, and it ran again from 15:32. That run and the hold ECO's were
killed for memory side by side (see the timeline), and both ran again one
after the other from 16:05, followed by ``make release``. The timeline's
"continued at" label names the clone's commit when each line was written,
so checks_layout's end, which ran at 595f41f, reads 8fd3f40.

Timeline
--------

From build/flow/logs/signoff_timeline.txt and the flow's file times (UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Notes
   * - synthesis to global routing
     - 12:02:40
     - 13:14:29
     - the same databases as route-09, byte for byte
   * - detailed routing
     - 13:14:31
     - 14:11
     - 7_route.odb equal to route-09's
   * - flavour swap (replayed), final database, GDS, pictures
     - 14:11
     - 14:15:06
     - final.odb equal to route-09's
   * - hold ECO database (142 cells replayed, 283 nets routed held)
     - 14:15:06
     - 14:22:44
     - 388 s of routing, about 10 GB
   * - patched RTL's synthesis
     - 14:15:06
     - 14:19:12
     -
   * - hold ECO outputs (netlist, GDS, picture, timing of 9 cases)
     - 14:22:47
     - 14:37:46
     -
   * - spares ECO (117 groups, 1,500 nets over them, whole-block routing)
     - 14:22:44
     - 14:55:01
     -
   * - spares' hold pass (17 cells replayed, 33 nets routed held)
     - 14:55:01
     - 14:58:03
     - 152 s of routing
   * - release database's sign-off
     - 14:55:07
     - 15:24:37
     - SIGNOFF PASS
   * - revision database
     - 14:58:03
     - 15:00:31
     - stopped: DRT-0155
   * - spares outputs, spares power
     - 14:58:06
     - 15:07:25
     -
   * - base-layer check and its bad input
     - 15:07:25
     - 15:07:56
     - PASS; the bad input fails
   * - spares database's sign-off
     - 15:08:07
     - 15:40:06
     - SIGNOFF PASS, beside the release database's and the revision's
   * - revision database, at 595f41f
     - 15:18:14
     - 15:23:37
     - 49 nets routed held in 275 s
   * - revision check (spares, base layers against the record)
     - 15:23:37
     - 15:23:46
     - PASS
   * - revision outputs
     - 15:23:46
     - 15:31:27
     -
   * - project's layout checks
     - 15:31:27
     - 15:39:03
     - all passed
   * - revision's sign-off with ``--release --record``, at 595f41f
     - 15:31:27
     - 15:31:28
     - refused: --release with --record
   * - revision's sign-off, at 8fd3f40
     - 15:32:31
     - 15:59:28
     - killed for memory beside the hold ECO's (46 GB)
   * - hold ECO database's sign-off
     - 15:40:07
     - 16:03:17
     - killed for memory, beside a ``make release`` and the timing checks
       that a watcher had started on the revision's failed end (both
       stopped by hand at 16:04)
   * - project's timing checks
     - 15:31:28
     - 15:31:43
     - failed: the revision's sign-off had written no parasitics
   * - revision's sign-off again, alone
     - 16:05:06
     - 16:31:55
     - SIGNOFF PASS
   * - project's timing checks
     - 16:31:55
     - 16:54:19
     - all passed
   * - hold ECO database's sign-off again
     - 16:31:55
     - 16:56:39
     - SIGNOFF PASS
   * - ``make release``
     - 16:56:39
     - 17:21:37
     - SIGNOFF PASS under the release bars

A sign-off alone took 25 to 30 minutes and up to 26 GB (memory sampled
every 30 s); the release database's and the spares database's ran side by
side up to 41 GB, and the revision's and the hold ECO's side by side
reached 46 GB at 15:59, when the kernel killed a python3 process of about
10 GB in the revision's; the hold ECO's lost one at 16:03, beside the
processes started after that failure. make signoff now runs its sign-offs one
at a time (commits ef7d477 and c1ffb23, which also runs the outputs one
job at a time): the release database's once the spares are
routed, then the revision's, the hold ECO's and the spares database's, with
the timing checks after the revision's. Summed from route-10's stage
times (the flow to 14:15, the ECOs to 15:08 with the revision's 5.4 and 7.7
minutes, then 29.5, 27, 25 and about 30 minutes of sign-off in a row),
that schedule would end about 4 hours 40 minutes after the start, under
the 5 hours by some 20 minutes. It is an estimate, not a measured run.

Where the time went, against route-08's 6 hours 24 minutes: the ECOs no
longer route the whole block three times (the hold ECO's 283 nets took
6.5 minutes and about 10 GB, the spares' hold pass 2.5 minutes; the spares
ECO still routes the whole block, 28 minutes at 35 GB), the flavour swap
is replayed without its 18 minutes of timing, and each sign-off starts as
soon as its database exists and memory allows, two at a time.

Base layers
-----------

The rebuilt spares database has release 2.2's base layers::

   base_layers: build/spares/eco.odb: 226450 instances, 225 masters, digest 1a84e516e0e70c17f718f835329f688d00852f43873e64f581a38aeb601cf7e5
   base_layers: PASS against eco/lists/base_layers.txt: same masters, places and orientations
   base-layers-bad: the check failed with a cell moved, as it must
   base_layers: spare_hold_023082 moved from x=120582 to x=120636 (bad input)

The flow is the same as route-09's byte for byte up to the release
database (runs/determinism-01.rst): every database from ``1_synth.v`` to
``final.odb`` equals route-09's. The two final GDS files have the same size
and differ in 1,494 bytes, all of them in the date fields of the library
and structure headers (BGNLIB, BGNSTR).

The routing layers differ from route-09's record (eco/lists/layers.json):
the hold ECOs now route their nets with every other net held, where
route-09 routed the whole block, and the spares ECO's whole-block routing
then starts from other wires. M1 to M7 and V1 to V6 differ; M8, M9, V7 and
V8 carry no signal wires. The revision's frozen layers are compared with
the spares database of the same run, so this does not touch its check, but
the routing of record is route-10's from now on (eco/lists/layers.json was
written again from route-10's spares database).

Held routing of the ECOs
------------------------

Before the run, eco/route_held.py with COREWIRE boxes was tried on two
older databases:

- route-08's hold ECO (147 cells, 293 nets): no router violation in 8.5
  minutes at 8 threads and 10 GB; sign-off's routing check of the result
  passed (5 of 5), where the first form with NONE boxes had left 19
  corner-spacing misses (runs/revision-01.rst).
- route-09's spares ECO (1,705 nets: the 1,500 over the groups, the tie and
  leaf clock nets): 3,671 violations after the first iteration and 9 shorts
  left after the twelfth, 47 minutes at 31.7 GB. The router cannot move a
  held neighbour out of the way, and whole-block routing of the same ECO
  had ended clean in 28 minutes at 34.8 GB (route-09). The spares ECO
  therefore keeps whole-block routing (eco/spares.tcl).

The revision
------------

route-10's spares routing differs from route-09's, and a leaf net of the
hclk tree, clknet_leaf_21_hclk_root, now runs over the revision's groups on
M4 and below. The revision routes such nets again, but the incremental
global router routes again only nets whose pins changed, so the net kept
the guides of the spares ECO's global routing, one box of which is on M5
at a via. The detailed router stopped on it::

   [ERROR DRT-0155] Guide in net clknet_leaf_21_hclk_root uses layer M5 (10) that is outside the allowed routing range [M2 (4), M4 (8)] ...

Lifting one of the net's pins off and back did not make the global router
route it again (its guides were unchanged). eco/route_held.py now puts any
guide, or guide via layer, above the ECO's top layer of a net that it
routes on that top layer (3 guides here); the revision's 49 nets then
routed with no violation in 275 s, and the revision check passed (spare
check PASS, base layers equal to the record).

Results
-------

Sign-off verdicts (the last line of each run; all with ``--record``, so
their figures are route-10's rows in runs/signoff.csv):

.. code-block:: text

   SIGNOFF PASS rangeley_eia: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rangeley_eia_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rangeley_eia_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rangeley_eia_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rangeley_eia_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (make release)

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (gen4, SS)
     - Hold (worst, FF)
     - Wire
     - Cells
   * - release
     - +8.7 ps
     - +5.4 ps (before the hold ECO)
     - 516,900 um
     - 98,553
   * - hold ECO
     - +8.8 ps
     - +10.7 ps
     - 517,230 um
     - 98,695
   * - spares
     - +8.2 ps
     - +10.6 ps
     - 518,453 um
     - 99,999
   * - revision 1
     - +8.2 ps
     - +10.6 ps
     - 518,709 um
     - 99,999

Hold at FF is 10.6 ps on the spares and revision databases, 0.6 ps above
the 10 ps goal (route-09's own extraction had read 11.8 after the spares'
hold pass, and route-08's sign-off 11.8). The replayed lists place the
cells that route-09's timing chose, without timing again, and the held
routing of their nets gives other wires than route-09's whole-block
routing, so the margin left is what those wires give. No endpoint is under
the goal, so no metal mend was needed; the margin is thin.

The revision (build/revision, at 595f41f): bit 0 at the OR input of the AO21
that drives register_read_data[0], bit 1 at the slave's AO221 C input with
the register select, since both read data nets reach M5; groups spare_g074
and spare_g064 (14.5 and 15.6 um from the read data cells); 35 nets over the
groups, 6 left as they are since they reach M5; 49 nets routed held.
Layers changed against the spares database: M1 to M4 and V1 to V3. The
revision check: spare check PASS with 10 cells of 2 groups used, 115
complete groups free and 195 registers that lost their only group within
reach; base layers PASS against the record.

The project's checks on the revision's database: floorplan check passed,
spare check passed and failed with spare_g058 left out as it must, scan
shift passed through all 16 chains (1,113 shifts), the four-state
simulations passed on the synthesized and revision netlists (8 control
outputs known in 4 starts), the clock check passed (clk_dp skew 62.0 ps at
SS, insertion up to 328.1 ps in shift, gen4 against gen3 at the PHY
registers 2.7 ps, SLVT 15.0%), and the views were read back within 1.9 ps
in all 144 group checks.

Not run
-------

- One ``make signoff`` from a clean checkout to its end: route-10's stopped
  at the revision, and the one-at-a-time schedule of ef7d477 and c1ffb23 has not run.
- The spares ECO's trial (``make spares-trial``), which now routes held.
- Another draw of the DRC windows or of the mutants (``--seed``).
