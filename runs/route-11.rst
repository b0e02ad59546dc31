route-11: release 2.3 by one make signoff from a clean checkout
================================================================

route-11 is the run of record for release 2.3 (metal revision 1). One
``make signoff SIGNOFF_RECORD=--record`` in a clean clone of commit 962628f,
with an empty build folder and nothing else running on the machine, built
the release database, the hold ECO, the spares ECO and the revision ECO,
signed off all four configurations one after another, ran the base-layer
check and the project's own checks, and ended with exit status 0 after
3 hours 16 minutes. ``make release`` then ran in the same clone and gave
SIGNOFF PASS under the release bars; with it the whole took 3 hours 40
minutes.

What was run
------------

.. code-block:: text

   git clone main runC; cd runC                         (commit 962628f)
   ln -sfn /var/cache/rangeley/runC_build build         (empty folder)
   make signoff SIGNOFF_RECORD=--record                 17:56:38 to 21:12:40, exit 0
   make release                                         after it, same clone

The clone was not touched during the run. The machine has 15 cores and
47 GB; the flow ran at 4 threads, detailed routing at 8. No step was run by
hand and no stage was started out of make's schedule.

Timeline
--------

From build/flow/logs/signoff_timeline.txt and the flow's file times (UTC,
2026-12-27):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Notes
   * - synthesis to global routing
     - 17:56:38
     - 18:25:51
     - every database equal to route-10's, byte for byte
   * - detailed routing (8 threads)
     - 18:26
     - 19:01:34
     - 31.9 min of routing, peak 33.5 GB; 7_route.odb equal to route-10's
   * - flavour swap (replayed), final database, GDS
     - 19:01:34
     - 19:04:04
     - final.odb equal to route-10's
   * - hold ECO database (142 cells replayed, 283 nets routed held)
     - 19:04:04
     - 19:09:22
     - 268 s of routing
   * - patched RTL's synthesis
     - 19:04:04
     - 19:06:21
     -
   * - hold ECO outputs
     - 19:09:24
     - 19:20:11
     -
   * - spares ECO (117 groups, 1,500 nets, whole-block routing)
     - 19:09:22
     - 19:34:59
     - 20.0 min of routing, peak 35.0 GB, 0 violations
   * - spares' hold pass (17 cells replayed, 33 nets routed held)
     - 19:34:59
     - 19:37:46
     - 139 s of routing
   * - revision database (49 nets routed held)
     - 19:37:46
     - 19:41:35
     - 190 s of routing, 3 guides lowered to M4
   * - revision check (spares, base layers against the record)
     - 19:41:35
     - 19:41:44
     - PASS
   * - release database's sign-off
     - 19:35:04
     - 19:58:42
     - SIGNOFF PASS
   * - spares outputs
     - 19:37:51
     - 19:52:01
     -
   * - base-layer check and its bad input
     - 19:52:01
     - 19:52:32
     - PASS; the bad input fails
   * - revision outputs
     - 19:52:32
     - 20:03:32
     -
   * - project's layout checks
     - 20:03:32
     - 20:06:56
     - all passed
   * - revision's sign-off
     - 20:03:42
     - 20:27:42
     - SIGNOFF PASS
   * - project's timing checks
     - 20:27:44
     - 20:47:51
     - all passed
   * - hold ECO database's sign-off
     - 20:27:42
     - 20:50:43
     - SIGNOFF PASS
   * - spares database's sign-off
     - 20:50:43
     - 21:12:40
     - SIGNOFF PASS
   * - make signoff ends
     - 17:56:38
     - 21:12:40
     - status 0, 3 h 16 min 2 s
   * - ``make release`` (same clone, started by hand after make signoff)
     - 21:12:55
     - 21:36:48
     - SIGNOFF PASS under the release bars

Each sign-off took 22 to 24 minutes alone; none ran beside another, and
none ran beside the spares ECO's whole-block routing, as flow/signoff.sh
schedules them. Available memory, read by ``free`` at 18:51, 19:19, 19:44, 20:11, 20:40
and 21:05 (six reads, not a continuous sample), was 14, 12, 33, 34, 32 and
28 GB of 47.

The same stages ran faster than in route-10 on the same kind of machine:
detailed routing took 35.5 minutes from its start to 7_route.odb against
57 there, synthesis 2 minutes against 5, with identical results. Part of
route-10's time went to trials beside it up to 12:48, but its detailed
routing ran alone, so the machine's speed differs between sessions.
route-10's estimate from its own stage times was about 4 hours 40 minutes
for this schedule; route-11 measured 3 hours 16 minutes. Both are under
the 5 hours; the margin depends on the host.

Repeatability
-------------

Every database of route-11 is byte for byte the one of route-10: the flow's
from ``1_synth.v`` to ``final.odb``, the hold ECO's ``eco.odb``, the spares
ECO's ``spares.odb`` and ``eco.odb``, and the revision's ``eco.odb``
(compared by md5 sum). The revision's GDS differs from route-10's in its
date fields. The figures that the four sign-offs wrote with ``--record``
are therefore the same as route-10's rows in runs/signoff.csv, and the
file did not change. The picture (build/revision/eco_map.png) is the same
file as runs/route-10-map.png. The hand-off LEF of the revision's
database is identical to route-10's, and to the LEF that the same target
wrote afterwards from route-11's spares database, release 2.2 (``make
build/views_spares/rangeley_eia.lef VIEWS_DIR=build/views_spares
ODB=build/spares/eco.odb GDS=build/spares/eco.gds``; ``cmp`` found no
difference).

Results
-------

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
   * - release
     - +8.7 ps
     - +5.4 ps (before the hold ECO)
     - 516,900 um
   * - hold ECO
     - +8.8 ps
     - +10.7 ps
     - 517,230 um
   * - spares
     - +8.2 ps
     - +10.6 ps
     - 518,453 um
   * - revision 1
     - +8.2 ps
     - +10.6 ps
     - 518,709 um

Figures from runs/signoff.csv (sign-off's own timing). The hold ECO's
summary (build/eco/summary.txt) gives its database's hold by mode and
corner: 10.7 ps at FF, 20.1 at TT, 31.1 at SS in gen4 and gen3, 10.7,
14.5 and 14.7 ps in shift, with no endpoint under its target.

Base layers: ``base_layers: build/spares/eco.odb: 226450 instances, 225
masters, digest 1a84e516...``, PASS against eco/lists/base_layers.txt, and
the bad input (spare_hold_023082 moved by one site) failed as it must. The
revision's database has the same digest and passed the same check.

The revision changed M1, M2, M3, M4, V1, V2 and V3 against the spares
database (build/revision/layers.txt), used 10 cells of spare_g074 and
spare_g064, and left 115 complete groups free; 195 registers lost their only
group within reach (revision check, spare check PASS).

The project's checks on the revision's database: floorplan check passed;
spare check passed, and failed with spare_g058 left out as it must; scan
shift passed through 16 chains (1,113 shifts); the four-state simulations
passed on both netlists (8 control outputs known in 4 starts); the clock
check passed (clk_dp skew 62.0 ps at SS, insertion up to 328.1 ps in
shift, gen4 against gen3 at the PHY registers 2.7 ps at SS, SLVT 15.0%);
the views were read back in all 144 group checks within 1.9 ps.

``make release`` gave SIGNOFF PASS with 30 checks passed under the release
bars, record among them (17 of 17 figures within the record's bounds); see
runs/release-2.3.rst for the verdict, the masks and what the checks leave
out.

Excerpts: runs/route-11-excerpt.txt (written by scripts/run_excerpt.sh from
the build folder).

After the release
-----------------

``make spares-trial`` ran in the same clone from 21:39:30 to 21:43:27, its
first run since it routes held: on a copy of route-11's spares database it
put spare_g000's inverter pair ahead of
u_lane[0]/u_datapath.raw[1][14]'s D pin (689.1 ps of setup slack in gen4 at
SS), routed the 4 nets it touched with every other net held in 52 s (1
router violation after the first pass, 0 after the second), and
sign-off's frozen check passed (base layers, pins and outline: 0 cells
added, removed, resized or moved, 4 nets rerouted). ``signoff run
signoff/rangeley_eia_spares_trial.toml --only routing --out
build/signoff/spares_trial_routing`` then passed its routing check (5 of 5).
No other check ran on the trial, which is not a release.

Twelve more draws of sign-off's DRC deck on the revision's GDS (``--only
drc --seed 1`` to ``12``, each with its own ``--out``, four side by side,
21:57 to 22:34) all passed; with the sign-off's own draw they cover 244 of
the 400 windows, spare_g074's among them but not spare_g064's
(runs/release-2.3.rst).

Not run
-------

- Another draw of the mutants (``--seed``).
- A DRC draw that takes in spare_g064's window.
