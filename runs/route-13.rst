route-13: release 3.0 with the codeword aligner mended
=====================================================

route-13 is a new run of release 3.0 from synthesis, after a change of the
RTL that the layout of route-12 did not have: the mend of the hunt restart in
codeword_aligner and lane_datapath (commit 042d5d6). It ran stage by stage in
a clone of that commit, later of 98de146 (the restart test) and f2ef418 (the
revision ECO's queries), with build/ on a folder of its own, at 4 threads and
8 for detailed routing, as the Makefile sets them. It was not one clean
``make signoff``: no change lists were committed for release 3.0 yet, so the
flavour swaps, the hold ECO and the spares hold pass were timed on this
routing, and ``make lists-record`` wrote release 3.0's lists and base-layer
record from it. route-12's databases were lost with the machine and none of
its stages was reused.

The fault and its mend
----------------------

A hunt restart (a write of ALIGN, a rate change's flush, or dp_resetn) set a
``fresh`` mark on the first receive word of the new hunt, so the codeword
that begins in that word was marked dirty and never judged. CW_TOTAL counted
one codeword short, a bad first codeword neither counted nor slipped, and
every lock came one codeword late whenever ALIGN.start was below 44 (40 in
Gen 3), the reset value 0 included. The mark hid a second fault: the word at
stage 0 in the restart cycle keeps its old-stream position and reached the
gearbox one cycle after the restart had cleared it, so it completed an old
aligned word with zeros and left its other bits under the first word of the
new hunt. Capture words and the match units saw both.

lane_datapath now keeps that one word out of rx_gearbox (restart_passed, the
restart one cycle late), and codeword_aligner has no fresh mark; the
codeword that the first word cuts into stays dirty through codeword_dirty.
Every restart source goes through the same restart, and the gearbox,
syndrome and capture stages all take it at the same edge. The specification
says what a restart leaves in the capture ("Codeword alignment").

The bench's new run, ``+test=restart`` (20 rounds on lane 0), before and
after the mend (``make restart-bench-before-mend``, ``make restart-bench``,
both from commit 98de146):

.. list-table::
   :header-rows: 1

   * - Rounds
     - Before the mend
     - After
   * - Gen 4 ALIGN write, starts 0, 1, 43 (case 1)
     - FAIL (CW_TOTAL 0 of 1, then 5 of 6; lock one codeword late)
     - PASS
   * - Gen 4 starts 44, 100; Gen 3 start 40
     - PASS
     - PASS
   * - Gen 3 ALIGN write, starts 0, 39 (case 1)
     - FAIL
     - PASS
   * - bad first codeword, Gen 4 and Gen 3
     - FAIL (CW_BAD 0, no slip)
     - PASS
   * - restart by dp_resetn (Gen 4), by the rate change (Gen 3)
     - FAIL (totals one short)
     - PASS
   * - captures around an ALIGN write, 4 a generation (case 2)
     - FAIL in 8 of 8 (zeros in the old hunt's last word, extra ones in
       the new hunt's first)
     - PASS, 2 or 3 old-hunt words left out before the restart

The twelve earlier runs pass on the mended RTL as before (sign-off's bench
check, 18 of 18). Sign-off allows twelve bench runs, so the restart run is
an ``[[extra_bench]]`` of every configuration: coverage and mutants run it,
the bench and gatesim checks and the release bars do not. ``make
restart-bench`` puts it through the bench check in a design.json of its own.
With it, coverage is 99.2% of lines and 99.6% of branches, and the mutants
check caught 29 of 30 and 18 of 20 (survivors 22, 100 and 106, as before the
mend).

What was run
------------

.. code-block:: text

   make final                                21:24 to 23:16:44 (2026-12-28)
     synthesis 21:24:22 to 21:26:50, placement to 21:35:59, clock tree and
     repair to 21:43:14, global routing to 22:17:08, detailed routing to
     23:01:24 (44 min), flavour swaps (timed) and final to 23:16
   make build/eco/eco.odb                    23:16:44 to 23:34:44
   make eco                                  23:34:44 to 23:47:00
   make build/spares/spares.odb              23:34:44 to 00:03:35
   make spares-database                      00:03:35 to 00:19:22
   make spares                               00:19:22 to 00:39:04
   make revision-synth                       00:39:04 to 00:42:10
   make build/revision/eco.odb               stopped twice (below), 01:01:05 to 01:04:41
   make revision                             01:04:41 to 01:19:15
   make lists-record                         01:19:15 to 01:19:44
   make revision-check                       01:19:44 to 01:19:54
   make base-layers base-layers-bad          01:19:54 to 01:20:26
   signoff run ... --record, one at a time   release database 00:03:45 to 00:40:07,
                                             hold ECO's 01:02:41 to 01:39:23,
                                             revision's to 02:20:56, spares
                                             database's to 02:58
   make signoff-checks-layout                01:28 to 01:37
   make signoff-checks-timing                02:20:56 to 02:46:08

The sign-off of the release database ran beside the spares hold pass and
its outputs, and the hold ECO's beside the revision's held routing.

Layout
------

Synthesis gave 87,612 cells (route-12: 87,588). Placement reached 58%
utilization, global routing had no overflow (19.7% of the resources used),
and detailed routing ended with 0 violations after four optimisation
iterations (33.2 GB at the peak). The flavour swap ECO, timed, found nothing
to swap: setup was +5.7 ps in gen4 at SS in the flow's timing. The hold ECO
counted 814 endpoints under 15 ps at FF (gen4 and gen3; 828 in shift) and
none at TT or SS, and put in 54 delay cells for the endpoints under 12 ps.
The spares ECO placed 110 groups of 11 cells (1,210 cells; release 2.3: 117
groups), joined the spare flops to 115 leaf nets and routed the 1,329 nets
over them again, and its hold pass put in one delay cell. The revision used
spare_g074 and spare_g056 and routed its 48 nets on M2 to M4 with every other
net held (173 s).

The revision ECO stopped twice on this database before it ran. Repair had
put a buffer on a4 ahead of the OR4 of a4 to a7, so the query that compared
the OR4's inputs with the address nets found none; it now compares them
ahead of buffers. Then a3 (capture_index[0]), which runs to every lane, was
routed on M6, and tapping it would have changed an upper mask; the ECO now
takes a3 from its flop's QN net through group B's inv0 when a3 reaches M5.
Both are in commit f2ef418.

runs/route-13-map.png is the revision database (build/revision/eco_map.png,
flow/layout_map.py): the 36 SRAM clock gates are the cyan squares between
each lane's facing banks and at the pattern tables, the spare groups red,
the revision's two groups green and the hold ECOs' delay cells magenta.

Release database sign-off
-------------------------

``signoff run signoff/rangeley_eia.toml --record``: **SIGNOFF PASS**, 28
passed. Worst slacks in ps, with release 2.3's revision database (route-11)
for setup:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - gen4
     - 5.7 (2.3: 8.2)
     - 102.5
     - 136.2
     - 26.1
     - 18.0
     - 6.2
   * - gen3
     - 265.1 (2.3: 258.1)
     - 333.8
     - 366.8
     - 26.1
     - 18.0
     - 6.2
   * - shift
     - 620.6 (2.3: 562.3)
     - 711.4
     - 755.8
     - 22.4
     - 16.1
     - 6.2

Hold here is before the hold ECO; the 10 ps hold goal belongs to the ECO
configurations (below). The worst setup path in gen4 at SS runs from
u_access_response's held address to lane 2's response data, as in earlier
releases.

.. list-table::
   :header-rows: 1

   * - Figure (release database)
     - Release 2.3 (route-11)
     - route-13
   * - power_mw, gen4 workload at TT
     - 161.2
     - 91.5
   * - clock power, mW
     - not recorded
     - 26.0
   * - macro power, mW
     - not recorded
     - 29.9
   * - static IR drop, VDD and VSS
     - 2.80%, 2.84%
     - 1.85%, 1.98%
   * - clk_dp skew at SS (sign-off's clocks check)
     - not recorded
     - 64.7 ps
   * - latest clk_dp arrival at SS (sign-off)
     - not recorded
     - 265.3 ps
   * - clock pin slew at TT
     - 44.9 ps
     - 40.4 ps

The power goal of release 3.0 (at most 125 mW) is met with 33.5 mW to
spare. Release 2.3's power by group from sign-off's own power run is still
to be made (runs/power-01.rst), so the table gives only the totals that
runs/signoff.csv holds for release 2.3.

ECO configurations
------------------

Each ran with ``--record``, one at a time, and wrote its figures to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS gen4 / gen3 / shift (ps)
     - Hold FF, every mode (ps)
     - power_mw
     - Static IR drop, worst rail
   * - rangeley_eia_eco (hold ECO)
     - SIGNOFF PASS, 29 passed
     - +5.7 / +265.1 / +618.6
     - +12.0
     - 91.5
     - 1.97%
   * - rangeley_eia_rev1 (revision)
     - SIGNOFF PASS, 29 passed
     - +8.1 / +265.4 / +617.3
     - +12.0
     - 91.8
     - 1.98%
   * - rangeley_eia_spares
     - SIGNOFF PASS, 29 passed
     - +8.1 / +265.4 / +617.3
     - +12.0
     - 91.8
     - 1.98%

The 10 ps hold goal holds with 2.0 ps to spare (release 2.3: 0.6 ps). The
revision configuration's frozen check (base layers, pins, pin order,
outline, clock tree, M5 to M9 and V4 to V8 against the spares database)
passed 15 of 15, and its equivalence check compared the revision's netlist
with the patched RTL (REVISION 2). Its clocks check read clk_dp skew
64.2 ps and clock pin slew 40.4 ps at TT.

The project's checks on the revision database (``make
signoff-checks-layout``) passed: floorplan check, spare check (110 complete
groups, 1,210 cells, 115 leaf nets) and its bad input, scan shift through
16 chains (1,113 shifts), and the four-state simulations of the synthesized
and revision netlists (8 control outputs known in 4 of 4 starts).
``make signoff-checks-timing`` passed too: on the revision's parasitics
the clock check gives clk_dp skew 73.1 ps at SS (target 80), insertion at
most 336.5 ps (under 350), the PHY registers' gen4 and gen3 insertion
5.2 ps apart (within 20) and SLVT 15.6% (at most 32%), and the Liberty
views written from the revision database read back in 144 group checks
within 2.1 ps (limit 3).

Not run, or left open
---------------------

- ``make release`` (``signoff run --release`` on the revision
  configuration) was not run: the session's time went to the four
  sign-offs.
- No clean ``make signoff`` has replayed the lists that this run wrote, so
  the 5 hours are not measured for release 3.0. route-13 took from 21:24
  to 02:58, with about 20 minutes lost to the revision ECO's two stops and
  the sign-offs one at a time (36, 37, 41 and 37 minutes).
- The hand-off views of release 3.0 and the cmp of its LEF with release
  2.3's, and the breakdown of release 2.3's power by group from sign-off's
  own power run.
- The restart run is not in sign-off's bench or gatesim check (twelve runs
  at most); on the netlists it stands only through the equivalence checks.
- scripts/run_excerpt.sh stops on this run (it needs make signoff's
  timeline, which a stage-by-stage run does not write), so route-13 has no
  excerpt file; the figures above are copied from the sign-off runs'
  report.json and logs, and the timeline from the stage drivers' own log.
