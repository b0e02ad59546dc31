power-01: release 2.3's power by group (sign-off's power runs not yet made)
============================================================================

Release 2.3 (metal revision 1) draws 161.234 mW on sign-off's power check,
gen4 workload at TT (runs/signoff.csv, rangeley_eia_rev1, route-11). The 20
macros have free clocks in this release, and each macro clock pin draws
1.345 pJ on every edge. power-01 was to break that figure down by group from
sign-off's own instance table, on two runs of release 2.3's revision
database as rebuilt from commit 962628f's flow
(/var/cache/rangeley/meas_build/revision/eco.odb):

* power-01 workload: ``signoff run signoff/rangeley_eia_rev1.toml --only power,ir``
  (``test=workload``), written to /var/cache/rangeley/meas_build/signoff/rev1_power/.
* power-01 passthrough: ``signoff run signoff/rangeley_eia_passthrough.toml --only power,ir``
  (``test=passthrough``: no capture armed, no injection), written to
  /var/cache/rangeley/meas_build/signoff/passthrough_r23/.

Neither run has been made yet. The rebuild that was to write the database
and start both runs was stopped after global routing, so that release 3.0's
own databases had the machine's memory for their detailed routing: one
detailed route at 8 threads takes up to 33.5 GB of the 47 GB, so two cannot
run side by side. This record therefore holds the script, the activity and
the figures that do not need sign-off's instance table. The power by group,
the split of each macro's sign-off figure into clock pins and the rest, and
the clock tree's and registers' power are open.

What was run
------------

.. code-block:: text

   make build/activity/workload.tcl          (writes build/activity/design.saif, 17 min at -j 4)
   make build/activity/passthrough.saif      (flow/power.mk, the same bench with +test=passthrough)
   make power-breakdown POWER_DIR=build/power_test/handmade \
        POWER_ODB=/var/cache/rangeley/meas_build/flow/7_1_groute.odb
   make power-breakdown POWER_DIR=build/power_test/cut \
        POWER_ODB=/var/cache/rangeley/meas_build/flow/7_1_groute.odb

``build/activity/design.saif`` has no rule of its own in flow/signoff.mk,
where the workload.tcl recipe writes it, so flow/power.mk names it as that
target's product. Both benches passed (BENCH PASS), on seed 1 at a clk_g4
period of 0.888889 ns: the workload ran 8,891.4 ns and the passthrough
7,047.6 ns. The two power-breakdown runs used hand-made power folders in
place of sign-off's (see The script) on the global-routed database of the
same rebuild (build/flow/7_1_groute.odb), the last one that it wrote. The
make targets ran with ``-f Makefile -f flow/power.mk``, since the Makefile
does not include flow/power.mk yet.

Macro clock pins
----------------

scripts/power_breakdown.py takes each pin's edges from the activity and
the energy of each edge from the kit's Liberty (1.345 pJ on rise and on fall
for every clock pin of fakeregfile_128x64 and fakeram_256x64, at any slew).
The macros' Liberty has one view, so TT takes the same energy. On the RTL's
activity:

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Workload, mW
     - Passthrough, mW
   * - capture banks, write clock (16)
     - clk_dp
     - 48.411
     - 38.884
   * - capture banks, read clock (16)
     - hclk
     - 10.761
     - 10.761
   * - pattern tables, clock (4)
     - clk_dp
     - 12.103
     - 9.721
   * - all 36
     -
     - 71.275
     - 59.366

On the workload every clk_dp pin sees 2.2496e9 edges a second and every
rclk 5.0003e8, within 0.02% of two edges a period at 1,125 and 250 MHz, so
the pins take 44.2% of the recorded 161.234 mW. The passthrough test ends
in Gen 3 (``rate_change(1, 0)``), and the clock mux has its Gen 3 branch
enabled for 44.1% of the run, so its clk_dp pins see 1.8069e9 edges a second
and draw 20% less. Any passthrough figure is therefore not a gen4 figure,
and a comparison with the workload must take the rate into account.

The split of each macro's sign-off figure was to be: clock pins as above,
and the rest equal to sign-off's figure less the pins. The script checks
that the rest is no less than the stated power (1.2 mW a bank, 1.5 mW a
table) plus the Liberty leakage (0.129 mW), and lists the difference, which
is the data pins' energy and the output nets' switching.

Workload shares
---------------

From build/activity/design.saif (RTL, test=workload, 8,891.4 ns), the
share of the run in which each enable is high. Sign-off's power folder
was to be searched for an activity file of its own, which the script
prefers where it holds the signals. With no folder, these are the RTL's.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bank writes (each)
     - Capture writing
     - Capture read-out
     - Table enable
     - Table rounds or accesses
     - Injection run (busy)
   * - 0
     - 4.53 to 4.54%
     - 18.15%
     - 1.08%
     - 0.84%
     - 2.91%
     - 26.18%
   * - 1
     - 3.91 to 3.92%
     - 15.66%
     - 1.08%
     - 0.78%
     - 2.67%
     - 23.46%
   * - 2
     - 3.20 to 3.21%
     - 12.83%
     - 0.72%
     - 0.73%
     - 2.47%
     - 21.30%
   * - 3
     - 4.41 to 4.42%
     - 17.65%
     - 0.81%
     - 0.94%
     - 3.31%
     - 30.72%

A lane writes one bank at a time (bank_write_enable decodes pointer[1:0]),
so its capture writing is the sum of its four banks' wen_in, 16.1% on
average over the lanes. The slave reads one lane and one bank at a time, so
the block's capture read-out is the sum of all 16 ren_in: 3.69% of the run,
0.23% for an average bank. An injection round steps through the injector's
states 1 to 4 (read, wait, check, evaluate) and the table's ce_in covers the
read state and the loads, which come while the injector is idle, so a lane
has a round or a table access for the time that round_state[1],
round_state[2] or ce_in is high: 2.84% on average. The injector is busy
(an injection run armed) for 25.4% of the run on average. In the passthrough
run every one of these shares is 0.

Clock tree and groups
---------------------

The script classifies each instance of the database by query. The clock
trees are followed from the net that leaves u_clock_mux (clk_dp) and the one
that leaves u_hclk_mux (hclk_root), down through buffers, inverters and
ICGs, and level 1 is the first cell below the mux. The mux cells, and the
buffers from the clock ports to them, are a group of their own. Registers
are the DFF and SDF cells outside the muxes, split by whether their clock
comes from an ICG. Hold cells are the eco_hold_* and spare_hold_* cells, the
HB cells and the flow's own hold buffers (hold*), each listed apart. Spares
are the spare_g* cells, and taps, fill and decap are listed where the table
gives them power. On the global-routed database of the rebuild, the trees
have this shape (cells only, no power):

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers by level
     - Dummy loads
     - ICGs
     - Leaves
   * - clk_dp
     - 1, 2, 4, 8, 32, 175 and 1,623 (levels 1 to 7)
     - 91 at level 7, 1,342 at level 8
     - 238 at level 7
     - 20 macro pins, 15,190 registers
   * - hclk
     - 1, 4 and 43 (levels 1 to 3)
     - 1 at level 3, 23 at level 4
     - 7 at level 3
     - 16 macro pins, 233 registers

The dummy loads are the clock tree's clkload cells, which the script counts
in their levels and also lists apart. The muxes and source feeds hold 52
cells. Of the 15,423 registers, 2,511 are behind ICGs and 12,912 on the free
clocks.

Gating the SRAM clocks
----------------------

A macro acts on a clock edge only when the pin's enable is high, so the
edges that do no work draw the pin power times one less the enable's share.
With the shares above, a gate on every pin would leave 1.94 mW of the write
clocks, 0.02 mW of the read clocks and 0.10 mW of the table clocks, 2.07 mW
of the 71.28 mW, which saves about 69.2 mW before the gates' own power.
That is 43% of the recorded 161.234 mW. The remaining macro power (the
stated 1.2 and 1.5 mW, leakage, data pins) does not depend on the clock.

Registers
---------

Without sign-off's instance table no register group has a measured power.
From the RTL's activity, with every index of a register's path folded so
that a group's toggles are the mean over its bits, 6,129 of the 12,912
registers on the free clock change in fewer than 0.1% of the cycles on the
workload. The largest such groups are these (cell counts from the
global-routed database, which the ECOs leave as they are):

.. list-table::
   :header-rows: 1

   * - Registers (all four lanes)
     - Cells
     - Toggles a bit a cycle
   * - u_datapath.u_trit_corrector.operation_stage
     - 1,344
     - 0.0001
   * - u_datapath.u_injector.item_start, item_value, item_length, item_type, item_live
     - 1,328
     - 0.0001 to 0.0007
   * - u_control.counter, counter_high
     - 512
     - 0.0004, 0.0000
   * - u_datapath.head_trits, head_symbols
     - 416
     - 0.0000
   * - u_datapath.u_tx_gearbox.symbols
     - 204
     - 0.0003

As an estimate, not a sign-off figure, an SDFHx1 cell (LVT, TT) draws about
0.62 fJ a cycle inside its clock pin with its data still (the VDD rows of its
Liberty at a 20 ps slew), and its 0.49 fF pin takes 0.24 fJ a cycle from its
clock driver, about 1.0 uW at 1,125 MHz. A perfect gate would then save about
1.3 mW on the trit corrector's stages, 1.3 mW on the injector's items and
at most 6 mW on all the still registers together, before the gates and their
enables. Against about 69 mW on the SRAM clock pins, no register group is
worth a gate of its own before the SRAM clocks are gated. The trit
corrector's stages are the first candidate after that, and sign-off's
instance powers must confirm the estimate.

The script
----------

scripts/power_breakdown.py runs under ``openroad -python`` and is made by
``make power-breakdown POWER_DIR=... POWER_ODB=... POWER_SAIF=...``
in flow/power.mk, whose defaults are build/signoff/rev1_power,
build/revision/eco.odb and build/activity/design.saif. It reads the run's
report.json (power_mw, the power check's status and the run's input
digests), power/instances.tsv and any .saif or .vcd in power/, the SAIF
given, the limits file (stated macro power and the clock periods) and the
macros' Liberty. It writes PREFIX.txt, PREFIX.csv and PREFIX_registers.csv,
and exits with 1 and a message on a missing file, a header without an
instance or total power column, a line that does not parse, an instance of
the table that is not in the database, a database whose digest is not the
run's, a power check that did not pass, or groups that do not add up to
power_mw within 0.1 mW. The SAIF and VCD readers fail on a line that does
not parse and on a file that ends inside a group.

With no sign-off table to read, the script was run on a hand-made power
folder (build/power_test/handmade): every instance of the global-routed
database at 1 uW, a bank at 5.03 mW and a table at 4.70 mW, in a table with
the header ``instance, cell, total_w`` that scripts/ir_power.tcl also writes.
The groups added up to the hand-made total (324.863 mW, difference
0.0000 mW). The same folder with line 5000 cut after 20 characters
(build/power_test/cut, made with ``awk 'NR == 5000 { print substr($0, 1, 20);
next } 1'``) failed as it must:

.. code-block:: text

   $ make -f Makefile -f flow/power.mk power-breakdown POWER_DIR=build/power_test/cut \
       POWER_ODB=/var/cache/rangeley/meas_build/flow/7_1_groute.odb
   power_breakdown: build/power_test/cut/power/instances.tsv:5000: 2 fields where the header has 3
   make: *** [flow/power.mk:23: power-breakdown] Error 1

Hand-made copies with the power column removed, with an instance that is
not in the database, with a total 0.17 mW off, without report.json, and a
SAIF cut short or with a letter in a T1 field, each failed with its own
message.

Not checked
-----------

* Sign-off's two power runs and the revision database were not made, so
  no group has a sign-off power, the macros' split into pins and rest was not
  compared with sign-off's instance figures, and the passthrough run has no
  group figures at all.
* The layout of sign-off's instances.tsv and report.json was not seen for a
  power run. The script expects a header with ``instance`` (or ``name``) and
  one of ``total_mw``, ``total_w`` or ``total_uw``, and the figure power_mw.
  A different header fails with the header's columns in the message.
* Sign-off's own activity (a netlist simulation) was not seen. The workload
  shares are the RTL's, on the same bench and seed, and sign-off's may be
  taken over another window.
* The clock tree was classified on the global-routed database, not the
  revision database, whose hold and spare cells were therefore not found.
* The register estimate rests on one Liberty cell at one slew, and the
  register groups' toggles on a match of RTL names, not bit by bit.
