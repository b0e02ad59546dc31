Clock tree of the first full pass
=================================

The trial tree (cts-trial-01) missed insertion by 63 ps, and 73 ps of it came
from the clock mux, which sat at the north edge far from clk_g4 and clk_g3.
flow/cts.tcl now builds the tree in three steps, each tried on the placed
database of commit f5c5fbb and measured with scripts/clock_report.py at SS on
placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Root (ps)
     - Registers (ps)
     - Skew (ps)
     - Insertion max (ps)
   * - cts-trial-01
     - stock tree, mux moved to the die centre
     - 138.7
     - 325.1 to 381.2
     - 116.7
     - 409.0
   * - cts-01
     - mux fixed above clk_g4 and clk_g3, OR3x4 root, SRAM write clocks on the
       nearest leaf
     - 102.5
     - 307.6 to 374.8
     - 90.1
     - 375.3
   * - cts-02
     - the builder's buffers on clk_g4 and clk_g3 removed
     - 66.1
     - 271.2 to 347.4
     - 101.2
     - 352.1
   * - cts-03
     - SRAM clocks only on leaves of the register tree, never on the delay
       nets that line up the clock gates
     - 66.1
     - 271.2 to 347.4
     - 80.9
     - 352.1

In cts-01 the source clocks ran through two BUFx16f each before the mux (39 ps),
because the builder also builds a tree for the seven mux flops on clk_g4. The
mux is three microns from the pins, so cts.tcl removes those buffers, which
brought the root to 66 ps against its budget of 70 ps. In cts-02 two SRAMs
landed on the builder's delay nets for the clock gates, which run 50 ps ahead
of the leaves, and pulled the skew to 101 ps.

What is left is the spread between the registers behind the 76 clock gates and
the ungated ones. The builder takes each gate's clock pin as a sink of a
separate tree and lines it up with coarse delay buffers. The earliest
registers (271 ps) sit behind the match unit gates and the latest (347 ps) in
the capture write path of lane 1.

After setup and hold repair of the full run (commit 414233c, make clock-check
on 6_cts.odb, estimates):

.. code-block:: text

   mode   corner  sinks   root  reg min reg mean  reg max  mac min mac mean  mac max   skew phy regs phy mean
   gen4   SS      15242   66.0    271.1    309.0    371.2    283.2    328.1    348.8  100.1      452    310.8
   gen4   FF      15242   33.7    176.5    204.6    240.6    182.5    215.1    230.3   64.1      452    206.3
   gen3   SS      15242   67.9    272.9    310.8    373.0    285.0    329.9    350.6  100.1      452    312.7
   shift  SS      15242  164.6    369.7    407.6    469.8    381.8    426.7    447.4  100.1      452    409.4

   corner  gen4 phy  gen3 phy difference
   SS         310.8     312.7       -1.9
   FF         206.3     207.5       -1.2
   SLVT 14044 of 97311 cells, 14.4%

Repair put 4,267 hold buffers in and lengthened the latest register path to
371 ps, so skew (100 ps against 80) and insertion (371 ps against 350) are
still missed in the functional modes. In shift mode scan_clk comes from its
pin at the north edge to the mux at the south edge unbuffered by a trunk of
its own, which adds 99 ps to the root. The gen4 against gen3 match at the PHY
registers (1.9 ps against 20) and the SLVT share (14.4% against 32%) are met.
The routed figures are in route-01.rst.
