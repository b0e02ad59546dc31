hclk registers' shift clock at the clk_dp mean
==============================================

Route-02 left two shift-mode hold misses at FF: ten ``ahb_hrdata`` outputs at
-20.6 ps (-9.2 ps at TT), and one path from ``u_access_request`` (hclk) to
``u_access_response`` (clk_dp) at -1.9 ps. Both come from one cause. In
shift, scan_clk reaches the hclk registers through the hclk test mux on the
north edge, and the clk_dp registers through the clock mux at the sinks'
centroid and the full clk_dp tree. The tester drives and strobes every port
against the mean scan_clk arrival at the registers (``at_mean_arrival
scan_clk`` in constraints/shift.sdc), and that mean is the clk_dp tree's,
since 15,190 of its 15,423 registers are clk_dp's. The hclk registers fire
well before it, so their outputs change before the strobe's hold window ends,
and a path from an hclk register to a clk_dp register needs hold delay.

Tool lines
----------

Sign-off's shift hold report of route-02 at FF (timing/shift/FF/hold.rpt)
for the worst output:

.. code-block:: text

   0.0134 ^ u_hclk_mux/scan_clk_test13782/Y (BUFx4f_ASAP7_75t_SL)
   0.0793 ^ u_access_request/response_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.1508 ^ ahb_hrdata[22] (out)          data arrival time
   0.1634 ^ u_lane[0]/u_datapath.u_codeword_aligner.next_word[0]$_DFFE_PP_/CLK
   0.1714   data required time           (reference register + 8 ps)
   -0.0206  slack (VIOLATED)

The hclk register's clock arrives at 79.3 ps and the reference register's at
163.4 ps. The same pair at SS reads 122.4 ps against 240.3 ps, and at TT
94.0 ps against 189.2 ps: the hclk registers lead by 118 ps (SS), 95 ps (TT)
and 84 ps (FF).

Fix
---

flow/cts.tcl now feeds the test mux's scan input through a line of
``HCLK_TEST_STAGES`` BUFx4f (SLVT) spread from the scan_clk pin towards the
mux, in place of the one buffer at the pin. gen4 and gen3 don't pass the
line, since the mux selects hclk there, so the functional hclk tree and its
port budgets stay as they were. In shift the line moves the hclk registers to
the clk_dp mean. Paths from clk_dp registers to hclk registers lose the lead
that they had, and the shift hold stage (flow/shift_hold.tcl) repairs them
before routing.

The stage count was set from the tree database (``make
build/flow/6_1_tree.odb`` from route-02's place.odb) with placement estimates,
measuring the mean arrival of the 233 hclk registers and of the 15,190 clk_dp
registers in shift at each corner in a session of its own (shift.sdc with
flow/shift_hold.sdc, which frees scan_en so that OpenSTA passes the clock
gates).

.. list-table::
   :header-rows: 1

   * - Tree
     - hclk mean SS / FF (ps)
     - clk_dp mean SS / FF (ps)
     - hclk lead SS / TT / FF (ps)
   * - route-02 (one BUFx4f)
     - 155.4 / 98.5
     - 275.1 / 185.3
     - 119.7 / - / 86.8
   * - seven BUFx4f
     - 236.5 / 148.9
     - 275.1 / 185.3
     - 38.6 / - / 36.4
   * - ten BUFx4f (chosen)
     - 276.9 / 174.2
     - 275.1 / 185.3
     - -1.8 / 6.3 / 11.1

Each added BUFx4f gives about 13.5 ps at SS and 8.4 ps at FF, a ratio of 1.6
against the tree's 1.4, so no count matches every corner. Ten stages put the
hclk registers 1.8 ps after the mean at SS and 11.1 ps before it at FF, which
leaves the ``ahb_hrdata`` outputs about 50 ps of hold room at FF (route-02's
-20.6 ps plus the 84 ps lead, less 11 ps) and the paths from clk_dp to hclk
registers most of the 89 ps that they had at FF in route-02.

The shift hold stage on the new tree inserted 261 hold buffers (route-02:
1,059), from a worst shift hold of -25.7 ps before repair (route-02:
-120.8 ps), since the paths from hclk to clk_dp registers no longer start
84 to 118 ps early.

Routed, in run route-04 (runs/route-04.rst), sign-off reads the port
registers in shift at most 29.0 ps from the scan_clk mean at SS (127.0 ps in
route-02), output hold in shift passes with +29.2 ps at FF (route-02:
-20.6 ps), and no path between the two trees misses hold. Run route-03
(runs/hold-02.rst) had the same tree and left one such path at -11.4 ps, for
the reason given there.
