spares-01: spare cell groups on release 2.1's database
======================================================

Run spares-01 is the spares ECO (eco/spares.tcl, ``make spares``) on the hold
ECO's database of route-07, which is release 2.1. It ran in a clone of the
project at the commit named at the end of this record, whose build folder held
copies of route-07's flow and hold-ECO folders (build/flow, build/eco). The
sources were dated before those copies, so make found every earlier stage up
to date and started at the spares. It is not the one clean ``make signoff``
that rebuilds all three databases; that run has not been made yet.

Trial on three groups
---------------------

Before all groups were built, three were placed (``SPARES_LIMIT=3``, no
routing) and the database was given to ``signoff run --only
structure,frozen,constrained,clocks,equiv,gatesim`` with the spares
configuration's [frozen] table:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  frozen       7 of 7 items passed, 164 s
           note: logic: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  gatesim      24 of 24 items passed, 756 s
   PASS  constrained  26 of 26 items passed, 830 s
   PASS  clocks       21 of 21 items passed, 830 s

Without the exception, frozen listed the six spare flops under logic and
under clock_tree, as new registers and new sinks. Two earlier trials were
wrong and are not counted: the script skipped the flops' CLK pins, whose
signal type is CLOCK rather than SIGNAL, so structure listed the six CLK pins
as undriven, and one trial connected every input to a leaf clock net because
a variable was reused. Both faults were fixed in eco/spares.tcl, and the spare
check now fails on either (a CLK off a free leaf net, a data input off its tie
net).

First two runs
--------------

The first full run stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane\[3\]/u_datapath.raw\[2\]\[7\]$_DFF_P_/SE does not have access point

No spare stood within 1 um of that register. The hold ECO's answer, routing
the pin's net again in a new attempt, was moved into eco/route.tcl, which
both ECOs now use. The second run hit the same pin, and its second attempt
ended after 64 optimization iterations with 302 violations left: 183
shorts, 84 end-of-line keep-outs, 24 metal spacings and 11 others. The shorts
were between wires of nets that the ECO had not touched and the spares' M1
and M2 shapes (for example ``net:u_lane\[0\]/_12212_ inst:spare_g015_flop0``
on M2). Those wires had been routed over fill, and the router mends only the
nets that it routes. scripts/spare_crossings.py now lists every net with a
wire or via over a spare's pins or obstructions (1,500 nets), and eco/spares.tcl
destroys their wires before detailed routing, so they are routed again. The
hold pass of that run also stopped, at legalization (DPL-0033): its delay
cells sit inside a lane's hierarchy (``u_lane\[2\]/spare_hold_4...``), and the
name match had lost its leading wildcard. eco/hold.tcl matches ``*PREFIX*``
again, as it did before the prefix became a setting.

Run of record
-------------

The third run started at 19:26 with commit ea98999's scripts. Stages, from
make's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - groups, ties, clocks, legalization (eco/spares.tcl)
     - 117 groups (74 on the lattice, 43 for the reach), 5,132 fill cells
       removed and 4,537 put back, 1,287 cells legalized with none failing,
       largest move 8.3 um; 123 leaf nets joined
     - 19:27 to 19:31
   * - nets over the spares (scripts/spare_crossings.py)
     - 1,500 nets with a wire or via over a spare's M1, M2 or V1 shapes
     - 12 s
   * - detailed routing of the tie, leaf and crossing nets
     - 4,416 violations after the first pass, 299, 159, then 0; 22.4 min at
       8 threads, 35.0 GB peak
     - 19:31 to 19:56
   * - hold timing of every mode and corner (9 sessions)
     - lowest hold 10.1 ps (shift at FF), 12 endpoints under 12 ps
     - 19:56 to 20:01
   * - hold pass (eco/hold.tcl, names spare_hold_N)
     - 12 HB1xp67, 495 fill cells freed within 6 um; 23 nets routed, 0
       violations, 19.1 min, 35.4 GB peak
     - 20:07 to 20:30
   * - netlist, GDS, picture, slack after, power
     - see below
     - 20:30 to 20:38

The first attempt of this run's hold pass, with the hold ECO's 2 um fill
window, stopped at legalization: one delay cell in lane 3 found no free site,
since the spares had taken the fill around it (DPL-0036). The pass was run
again at 20:07 with a 6 um window (eco/spares.mk), from the same timing.

Slack by mode and corner (eco/summary.py, the ECO's own extraction; release
2.1 is route-07's hold ECO database):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold, release 2.1
     - Hold, spares routed
     - Hold, after the pass
     - Setup, release 2.1
     - Setup, after the pass
   * - gen4 FF
     - 10.7
     - 10.7
     - 11.6
     - 136.4
     - 136.8
   * - gen4 TT
     - 20.1
     - 20.1
     - 19.7
     - 98.9
     - 99.2
   * - gen4 SS
     - 31.2
     - 31.2
     - 31.2
     - 7.5
     - 7.8
   * - gen3 FF
     - 10.7
     - 10.7
     - 11.6
     - 365.8
     - 366.3
   * - gen3 TT
     - 20.1
     - 20.1
     - 19.7
     - 328.7
     - 329.1
   * - gen3 SS
     - 31.2
     - 31.2
     - 31.2
     - 257.9
     - 258.5
   * - shift FF
     - 10.7
     - 10.1
     - 11.6
     - 730.1
     - 730.1
   * - shift TT
     - 14.1
     - 10.3
     - 16.1
     - 673.1
     - 672.9
   * - shift SS
     - 14.9
     - 10.5
     - 22.3
     - 562.6
     - 562.4

All figures are in ps. The spares' own routing took hold in shift down to
10.1 ps, still over the 10 ps margin, and the second pass left every mode
and corner at 11.6 ps or more. Sign-off read the same figures.

Spare check on the spares database (``make spares-check``):

.. code-block:: text

   groups 117 complete 117 cells 1287, flops on 123 leaf nets
   registers 15437, farthest from a complete group: open area 18.9 um (reach 20), channels 24.3 um (reach 25), 0 out of reach
   farthest from a second complete group: open area 32.9 um, channels 33.0 um (reach 35), 0 out of reach
   spare check: PASS

``make spares-check-bad`` leaves out spare_g058, the group that serves the
most registers alone, and the check fails as it must, with 282 registers out
of reach (for example ``u_lane\[2\]/bank_write_data\[39\]$_DFF_P_ (open) is
26.0 um from group spare_g050, over 20``). The check was also seen to fail on
the three-group trial database, where 14,660 registers were out of reach.

Fill and power: the spares take 158.6 um2. Fill and decap fell from 12,741.6
to 12,582.9 um2 before the hold pass, decap by 160.4 um2 (1.4%). The spares
leak 0.619 uW at TT and 6.035 uW at SS, against 2,835 and 4,393 uW for the
block, and the flops' clock pins draw 122.5 uW at TT and 99.8 uW at SS
(``make spares-power``, gen4, no activity). Sign-off's power on the workload
rose from 160.8 mW (route-07) to 161.2 mW, and IR drop stayed at 2.80% on
VDD and 2.84% on VSS (2.7973% and 2.8414%).

Sign-off
--------

``signoff run signoff/rangeley_eia_spares.toml --record`` (20:45 to 21:11):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 264 s
           note: logic: frozen.except allows 234 changes
           note: clock_tree: frozen.except allows 234 changes
   PASS  slack        54 of 54 items passed, 413 s
   PASS  routing      5 of 5 items passed, 1466 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rangeley_eia_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen figures against the hold ECO's database: cells_added 1,299 (1,287
spares and 12 delay cells), cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 1,551. Every change that logic and clock_tree counted was a
spare flop, which the configuration excepts. The record was written by this
run, since a release run compares with it and may not write it.

``make release`` (``signoff run signoff/rangeley_eia_spares.toml --release``,
21:11 to 21:37) gave ``SIGNOFF PASS rangeley_eia_spares: 30 passed``, with
record compared against the figures just written (runs/release-2.2.rst).

Project checks on the spares database: floorplan check passed, clock check
passed (insertion at SS 322.4/325.7/327.9 ps in gen4/gen3/shift, skew
62.2/56.2/55.3 ps at SS/TT/FF, gen4 against gen3 at the PHY registers 3.3 ps,
SLVT 15.0%), ``make scan-sim`` passed 16 chains, ``make xsim`` passed on the
synthesized and the spares netlists, ``make views`` wrote every view, and
``make views-check`` passed 144 group checks, the largest difference 1.9 ps
(runs/views-excerpt-spares-01.txt).

Metal-only trial
----------------

``make spares-trial`` (21:37 to 22:05, eco/spares_trial.tcl with commit
2b755f7's eco/route.tcl, which differs from ea98999's in its log names only)
took a copy of the spares database and put spare_g000's two inverters ahead
of a register's D pin, which keeps the function:

.. code-block:: text

   trial: u_lane\[0\]/u_datapath.raw\[1\]\[14\]$_DFF_P_/D, setup slack 689.3 ps in gen4 at SS, through spare_g000_inv0 and spare_g000_inv1
   trial: detailed routing took 1463 s
   PASS  frozen       3 of 3 items passed, 107 s

Detailed routing left 18, then 12, then 0 violations, in 24.4 minutes at
8 threads (34.9 GB peak). The frozen check against the spares database, with
keep = ["base_layers", "pins", "outline"], passed with cells_added,
cells_removed, cells_resized and cells_moved all 0 and nets_rerouted 13: the
register's old data net, the tie net, the two new nets and nine neighbours
that the router moved. The change is metal and vias alone. It is a trial:
only frozen was run on it, and it was not timed or released.

Further DRC draws
-----------------

After the release run, ``signoff run signoff/rangeley_eia_spares.toml --only
drc --seed N -j 4`` ran on this run's spares GDS for N = 1 to 9 (22:38 on
2026-12-26 to 00:26 on 2026-12-27, 11 to 14 minutes each, 3.4 GB, partly
beside the flow of the next clean run). Every draw passed: 0 violations in
judged rules, 114,685 to 121,131 markers in the 16 to 18 rules that stock
blocks break too. ``scripts/drc_windows.py`` then placed each drawn window by
the centre of its layer 1/0 shapes:

.. code-block:: text

   distinct windows: 236 of 400
   spare groups: 117, centre in a drawn window: 76

So the ten draws (the sign-off run's and nine seeds) put the deck on about
236 of the 400 windows, and on the windows of 76 of the 117 spare groups. The
count is approximate: a window's cells are kept whole across its edges, so a
window half over an SRAM can be placed in its neighbour. The other 164
windows and 41 groups have not been checked by the deck on this GDS.

Not done, or left as it is
--------------------------

- This is not the one clean ``make signoff`` of all three databases. The
  flow and the hold ECO were taken from route-07, and the scripts were fixed
  between the three attempts described above.
- The hold pass writes its routing logs into the same folder as the spares'
  routing, and overwrote this run's spares routing log (the figures above
  were read from it while the routing ran). After this run, eco/route.tcl
  names each log by its ECO.
- The fill window of the hold pass is wider (6 um) only for the pass on the
  spares database. The first hold ECO keeps 2 um.
- The DRC deck ran on 80 of the die's 400 windows, as in every sign-off run.
  Nine more draws followed on this GDS (next section).
- Duplicates: eco/spares.tcl and eco/hold.tcl share the ten lines that lock
  every other cell around the legalizer. They were left, to keep the hold
  ECO's script as route-07 ran it.
