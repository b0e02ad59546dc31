Liberty views with the block's derates and early views: views-check-02
======================================================================

Run views-check-01 found the Liberty views of release 2.0 and 2.1 optimistic
against the flat block at every interface, 107 differences over the 3 ps
tolerance, and named four causes. This record covers the changes to the
views that address those causes and ``make views-check`` on the result.

What was run
------------

Every view and check below was made from route-06's ECO database
(build/eco/eco.odb) and the SPEF of its sign-off run, with flow/views.tcl,
flow/views.mk, flow/views_check.tcl, flow/views_slacks.tcl,
scripts/sdf_derate.py and scripts/liberty_views.py as committed beside this
record, on 2026-12-26:

.. code-block:: text

   make -j3 views-liberty VIEWS_DIR=<views> ODB=<route-06 build>/eco/eco.odb \
     VIEWS_SPEF_DIR=<route-06 build>/signoff/rangeley_eia_eco/parasitics
   make -j3 views-check  (same settings, VIEWS_CHECK_DIR=<check>)

The abstract and the written SDCs of route-06's ``make views`` were copied into
<views>, since the changes do not touch them. The 9 SDF and 9 Liberty
sessions and the check took about 24 minutes together, three sessions at a
time with 4 threads each, while another flow was routing on the same
machine. Each SDF session takes about 3 minutes, each Liberty session 1.5.
The check ended with ``VIEWS CHECK PASS: 144 group checks within 3 ps``.

What changed in the views
-------------------------

.. list-table::
   :header-rows: 1

   * - Cause in views-check-01
     - Change
   * - write_timing_model sets the derates aside (inputs 5 to 32 ps
       optimistic)
     - A new session per mode and corner (sdf kind) writes the flat block's
       delays with write_sdf, and scripts/sdf_derate.py multiplies every min
       field by 0.95 and every max field by 1.05 (0.90 and 1.10 for the macros'
       cell arcs). The Liberty session reads that SDF, so the model carries
       the derates, and the chip sets the block cell's derate to 1.0. The
       wrapper of the check does the same.
   * - the views start every arc from an ideal edge at the port (2 to 6 ps)
     - Each input port gets the slew that its driving cell gives it in the
       flat block, as an input transition, which adds no delay.
   * - an output arc has one table, from the latest path (output hold 6 to
       71 ps optimistic)
     - Each mode and corner gets an early view (rangeley_eia_MODE_CORNER_min.lib)
       for hold beside the late one for setup, and every output table is
       anchored to the session's latest (late view) or earliest (early
       view) arrival at the constraints' 4 fF load.
   * - dp_resetn's ``set_max_delay -ignore_clock_latency`` (94 to 261 ps)
     - Its setup constraints are written as the greatest data delay plus
       setup time for each capture clock, without the clock latency inside
       the block.

Three things were found on the way, each in gen4 at SS:

- The SDF as written did not read back. The writer escapes the hierarchy
  divider inside the flat instance names (``u_lane\[0\]\/_19111_``), and
  read_sdf then annotated 11,893 of 372,447 cell arcs. It gives conditional
  arcs as COND entries, which the reader did not match (STA-0191), and with
  the timing checks read back the inputs' hold came out 0.2 to 1.2 ps
  optimistic. scripts/sdf_derate.py unescapes the divider, merges each pin
  pair's entries into one with the least min and the greatest max, and
  drops the timing checks, which the timer then takes from the Liberty at
  its own slews. The flat block timed on that SDF without derates then gave
  every interface's worst slack within 0.09 ps of the derated flat block.
- The writer puts an input port's driving-cell delay into the interconnect
  from the port (clk_g4 to its first buffer: 4.08 and 5.34 ps). Read into
  the driverless view session, it counted the drivers inside the view:
  outputs read 10 ps pessimistic for setup and 10 ps optimistic for hold.
  The view's SDF leaves those 312 entries out.
- write_timing_model's output tables came out 4.4 to 5.1 ps above the latest
  arrival that the same session times at the same load at SS (2.3 to 2.6 ps
  at FF), which is why the outputs are anchored rather than only moved
  down for the early view.

The session that writes each SDF times the flat block with the derates and
again on the SDF without them, and stops if any interface's worst slack
differs by more than 1 ps. In gen4 and gen3 the largest difference was
0.09 ps. In shift it was 0.72 to 0.94 ps, pessimistic on the SDF side, at the
AHB-Lite inputs' hold: in shift FF the clock path through u_hclk_mux/u_mux
(AO22x2) reads 15.75 ps on the SDF against 15.03 ps in the flat block, which
times only the conditional arc that the mode's case analysis leaves, while
the SDF entry is the greatest of the merged ones.

Results
-------

build/views_check/summary.txt of the run, in short: of the 144 group checks
(3 modes by 3 corners, 8 groups, setup and hold), 111 have a constrained path
and all are within 3 ps; 33 are unconstrained on both sides, as in
views-check-01. The largest differences:

.. code-block:: text

   case      group      check  flat (ps)  view (ps)  view - flat
   shift_SS  phy_tx     hold   60.2       62.1       +1.9
   shift_SS  ahb_out    hold   118.0      119.9      +1.9
   shift_SS  scan_out   hold   106.4      108.2      +1.8
   shift_SS  phy_rx     setup  7312.9     7314.6     +1.7
   gen4_SS   phy_rx     setup  27.9       29.0       +1.2
   gen4_SS   phy_tx     hold   148.8      150.2      +1.4
   gen4_SS   dp_resetn  setup  1472.5     1472.5     +0.0

The tightest interface, phy_rx setup in gen4 at SS, reads 29.0 ps in the
view against 27.9 ps in the flat block (57.6 ps in views-check-01), and
ahb_hrdata hold 108.2 ps against 107.8 ps (176.3 ps before). The remaining
differences of up to 1.9 ps are the translation of the register-referenced
port delays and the merged conditional arcs described above; they were not
taken further apart.

The early views move the output tables 24.9 to 765.7 ps below the late ones;
the largest spreads are on ahb_hrdata, where SRAM read paths and register
paths meet.

Bad views
---------

``make views-bad`` wrote the gen4 view at FF with the input drivers kept
(VIEW_DRIVERS=keep), as in views-check-01. With the other changes its error
is now 1.9 to 2.9 ps at FF, and ``make views-check`` on it passed (16 group
checks within 3 ps): at FF the drivers add too little to show. The target now
writes the view at SS, where the drivers are slower. That view was written
with the settings that the target now passes, by its rule for the view
(``make <bad views>/lib/rangeley_eia_gen4_SS_min.lib VIEWS_DIR=<bad views>
VIEW_CORNERS=SS VIEW_DRIVERS=keep``, beside copies of the abstract and the
written SDC), before the target itself was changed; ``make views-bad`` as
committed had not been run yet (see below). It was then read with:

.. code-block:: text

   make views-check VIEWS_DIR=build/views_bad VIEWS_CHECK_DIR=build/views_check_bad \
     LIBERTY_MODES=gen4 VIEW_CORNERS=SS

That run ended with ``VIEWS CHECK FAIL: 10 differences``, and make stopped
on the views-check rule with an error; every constrained group but
dp_resetn moved by 3.2 to 6.0 ps:

.. code-block:: text

   case     group      check  flat (ps)  view (ps)  view - flat
   gen4_SS  phy_rx     setup  27.9       31.1       +3.2
   gen4_SS  phy_rx     hold   79.6       76.3       -3.3
   gen4_SS  phy_tx     setup  59.0       53.6       -5.5
   gen4_SS  phy_tx     hold   148.8      154.2      +5.3
   gen4_SS  ahb_in     setup  1899.2     1903.6     +4.3
   gen4_SS  ahb_in     hold   69.5       65.1       -4.4
   gen4_SS  hresetn    setup  2055.1     2059.6     +4.5
   gen4_SS  hresetn    hold   77.1       72.6       -4.5
   gen4_SS  ahb_out    setup  1218.2     1212.2     -6.0
   gen4_SS  ahb_out    hold   107.8      113.8      +6.0
   gen4_SS  dp_resetn  setup  1472.5     1471.2     -1.3  (within 3 ps)

The committed target was then run as it stands, on route-07's ECO database
in route-07's clone (commit 432563f), after that run had ended:

.. code-block:: text

   make views-bad
   make views-check VIEWS_DIR=build/views_bad VIEWS_CHECK_DIR=build/views_check_bad \
     LIBERTY_MODES=gen4 VIEW_CORNERS=SS

It took 4.5 minutes and ended with ``VIEWS CHECK FAIL: 10 differences`` and
exit status 2, the same ten groups off by 3.2 to 6.2 ps (phy_rx setup 30.4
ps in the view against 27.2 ps flat, ahb_out hold 114.7 against 108.5 ps).

A view written with drivers at FF is therefore not caught by a 3 ps
tolerance; that stays a known weakness of the check.

What was not checked
--------------------

- As in views-check-01: the views' clock-tree arcs and pin capacitances,
  pulse width, slew, capacitance and clock gating checks were not compared,
  and no arc from an input to an output was looked for.
- The outputs are anchored at the constraints' 4 fF only; at other loads the
  tables keep the slope that write_timing_model gave them, which was not
  compared with the flat block.
- The views were read in a wrapper only. No chip-level timing with them has
  been run.
