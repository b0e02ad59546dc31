Design review
=============

The plan was reviewed before design work began, from the requirements and the
plan alone. Each finding below came with a failing case, and the plan was
changed as its fix says. A second review of the plan added the cases
R-1 to R-5. The clocking plan with the clock mux at the sinks' centroid
(specification, "Clock tree" and "Clock budgets") was reviewed from the
requirements and that plan alone, which added C-1 to C-11. H-1 was added
when the block's hold margin was set after release 2.0. The spare cell plan
(specification, "Spare cells") was read from the requirements and the
specification alone, which added S-1 to S-5. The metal revision plan
(specification, "Metal revisions") added MR-1 to MR-8 when it was written.
The SRAM clock gating plan of release 3.0 (specification, "Clock gates on the
SRAM clocks") was read from the requirements and the specification alone,
working through a capture at the full word rate, a trigger as a gate closes,
a capture read right after done, a table load and the next event, a rate
change, scan shift and each reset alone, which added P-1 to P-7. A row's test is a bench run (``+test=NAME``), a flow run or one of
the project's scripts. Findings that only a routed layout can show are open
until that run exists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Eleven stages in series plus the wait for later receive words in the
       48-bit path gave 13 or 14 cycles at most codeword offsets.
     - serious
     - The transmit stream is the receive stream on an 11-register delay line
       with data-independent corrections merged in.
     - every traffic run prints FIGURE latency_cycles. passthrough sweeps
       offsets and random valid gaps
   * - DR-2
     - Full parity regeneration sent a bad received symbol on inside a valid
       codeword, and wrote regenerated bits at the old boundary after a slip.
     - serious
     - Linear re-encoder: the parity of the pre-parity error pattern is XORed
       into the received parity. The syndrome is taken on the received stream.
     - passthrough (link errors, no events, transmit equals receive bit for
       bit), injection
   * - DR-3
     - A single trit flip that made an unused pattern was re-encoded as legal
       trits.
     - serious
     - Groups that no correction changes keep their raw trits.
     - passthrough (unused patterns and the unused code)
   * - DR-4
     - One-way toggles with separately reset ends let hresetn alone switch
       clk_dp and let a write land inside an apply.
     - serious
     - Four-phase handshakes acting on a rising request, the slave busy until
       the handshake ends, and a configuration-lost bit.
     - hreset, dpreset, bothreset
   * - DR-5
     - dp_resetn was invisible to hclk, so a transfer ended OKAY with nothing
       written, or waited for the whole reset.
     - serious
     - dp_resetn is synchronized into hclk, and a waiting transfer ends with
       ERROR.
     - dpreset
   * - DR-6
     - A rate change ran Gen 4 edges with Gen 3 settings and left phy_tx valid
       high while clk_dp stopped.
     - serious
     - Drain, clear, then switch, with phy_tx valid low until the first word
       of the new generation.
     - rate
   * - DR-7
     - A window read just after ARM was answered OKAY from a stale done.
     - serious
     - hclk clears done with the ARM write and sets it only on a later done
       edge.
     - collisions
   * - DR-8
     - The clk_dp root and tree came to 359 to 422 ps against 350 ps.
     - serious
     - Third mux branch for scan_clk, SLVT root and trunk on M5 to M7, clock
       pins facing the trunk, root and tree budgets of 70 and 250 ps.
     - make clock-check on the routed database of route-02 (mux at the
       sinks' centroid, see C-1): insertion 320.8 ps and skew 61.2 ps at SS,
       passed
   * - DR-9
     - An RVT port flop and BUFx4 left no room in the 434 ps of a Gen 4
       output.
     - serious
     - SLVT flop and SLVT buffer at each phy_tx port, insertion at most about
       300 ps.
     - route-02 slack: phy_tx outputs in gen4 at SS +50.8 ps, PHY register
       mean insertion 276.1 ps
   * - DR-10
     - A trigger soon after arming left words of an earlier capture in the
       window.
     - minor
     - Each lane reports its count of valid words.
     - capture
   * - DR-11
     - A one-cycle trigger was seen by the hclk synchronizer only 22% of the
       time.
     - minor
     - A sticky trigger flag drives trig_out.
     - capture
   * - DR-12
     - An XOR on the two-bit trit code makes the unused code.
     - minor
     - A trit error steps by one or two modulo 3, or sets the unused code as
       its own event type.
     - injection
   * - DR-13
     - The trigger reached capture two or three cycles after the matching
       word, misplacing it at depths 0 and 511.
     - minor
     - Capture data is delayed by the trigger latency of 4 cycles.
     - capture (depths 0 and 511)
   * - DR-14
     - phy_tx valid stayed high for the synchronizer latency after dp_resetn.
     - minor
     - The specification states the latency (low from the fourth clk_dp edge).
     - dpreset
   * - DR-15
     - About 2,600 macro inputs each needing 50 ps of hold would take 6,000 to
       13,000 buffers.
     - minor
     - wmask tied high and the hold delay placed ahead of the four-way fan-out.
     - route-01: 4,267 hold buffers at the clock tree stage
   * - DR-16
     - At FF a receive input may change 150 ps after our edge while the
       insertion falls to 155 to 180 ps.
     - minor
     - Delay cells ahead of the receive registers, and an upper bound on
       port-register insertion.
     - route-01 slack: gen4 and gen3 hold at FF; no phy_rx path misses
   * - DR-17
     - The locked ceiling of 100,000 cells lets synthesis reach 150,000.
     - minor
     - Not changed: the ceiling is twice the estimate because synthesis
       settings move the count by half. The project's own count is recorded
       at each synthesis.
     - runs/runs.csv, README
   * - R-1
     - With receive valid held low after the trigger, the ring never fills,
       done never rises and the capture cannot be read.
     - serious
     - STOP command, taken in clk_dp, ends the capture and sets done with the
       valid count and trigger index.
     - capture
   * - R-2
     - A capture that finishes within a few cycles of ARM gave a done pulse
       too short for hclk, or an edge before the acknowledge.
     - serious
     - The clk_dp done output stays low until the ARM request falls after its
       acknowledge, and hclk takes done edges from the acknowledge on.
     - capture (ARM with STOP in one write, and re-ARM swept cycle by cycle
       up to a trigger)
   * - R-3
     - hresetn during a Gen 3 configuration write cleared the held data while
       the request was in the synchronizer, so clk_dp could load Gen 4.
     - serious
     - hresetn clears only the request. Held address and data have no reset
       and change only while request and acknowledge are low.
     - hreset, scan (hresetn across datapath accesses with clk_dp and hclk on
       scan_clk)
   * - R-4
     - A transfer issued in the first hclk cycle after hresetn was accepted by
       the bus but not recorded by the slave still in synchronized reset.
     - serious
     - The address-phase register takes the hresetn pin as a synchronous
       clear, and HREADYOUT stays low until the synchronized reset ends.
     - hreset
   * - R-5
     - A Gen 4 codeword starts inside a 7-trit group, so trit position 0 had
       two readings.
     - minor
     - Trit 0 is the first trit of the group that holds the codeword's first
       bit, and a group split by a boundary belongs to both codewords.
     - injection, model tests
   * - C-1
     - At global routing the new tree read 360.7 ps of insertion and 85.6 ps
       of skew (run cts-22), so the 15 ps kept for routing is not shown.
     - serious
     - The routed figures decide. route-02 read 320.8 ps of insertion and
       61.2 ps of skew at SS routed, under the placement estimate of the same
       tree (330.1 ps), so no further reserve was needed.
     - make clock-check on the routed database (route-02), passed
   * - C-2
     - The budget figures may leave out the 5% late derate of the targets.
     - minor
     - None needed. make clock-check reads each mode's SDC, which sets the
       derates (constraints/common.tcl), so every arrival includes them.
     - scripts/clock_report.py
   * - C-3
     - The transmit budget is argued from the PHY registers' mean insertion,
       while setup fails on the latest transmit register.
     - serious
     - Sign-off times every phy_tx path from its own register at every
       corner, and the mean is used only for the PHY clock trim.
     - signoff slack (phy_tx outputs, gen4 and gen3 at SS)
   * - C-4
     - Minimum port delays and the fast corner are not given with the plan.
     - minor
     - They stand in the specification ("Port timing"): a receive input can
       change 150 ps after our clock pin, and hold is repaired at FF.
     - signoff slack (hold at FF, phy_rx inputs)
   * - C-5
     - A gated leaf is up to 35 ps slower than a free one, which sets most
       of the spread.
     - minor
     - Not changed, since the routed skew was 61.2 ps at SS (route-02).
       Driving the gate copies straight from the level-5 net, or fewer
       registers per copy, are the next steps if skew grows.
     - make clock-check
   * - C-6
     - Leaf nets are estimated on M5 and routed mostly on M2 and M3.
     - minor
     - Not changed. The global router keeps only the non-leaf clock nets on
       M4 to M7, and the routed tree of route-02 still met its budgets.
     - make clock-check on the routed database (route-02), passed
   * - C-7
     - The glitch-free argument of the mux counts clk_dp edges and covers
       resets, rate writes and scan exit only in part.
     - serious
     - The mux logic is that of the plan and did not change with its place.
       Its cells are placed together in fixed places (flow/cts.tcl), scan_mode
       holds both functional enables low, and the rate change is handled as
       the specification's "Clock mux" and "Rate change" sections describe.
     - rate, dpreset, make xsim
   * - C-8
     - A source that stops leaves clk_dp stopped, and dp_resetn cannot
       recover it.
     - minor
     - None. Both synthesizer outputs run continuously in every mode (the
       specification's clocks).
     - none
   * - C-9
     - In shift, scan_clk reaches the hclk and clk_dp trees by different
       paths, so paths between them need hold delay.
     - serious
     - Chains never mix the two domains (the hclk chain stands alone), and
       hold is repaired in shift mode before routing (flow/shift_hold.tcl)
       and in the routed ECO. In route-02 the hclk registers still fired
       84 to 118 ps before the clk_dp mean, so scan_clk now reaches the hclk
       test mux through a delay line that brings them to that mean
       (runs/clock-tree-03.rst).
     - signoff slack (hold in shift) and make scan-sim. In route-02 the
       paths between the trees passed but one at FF (-1.9 ps), and 10
       ahb_hrdata outputs missed output hold at FF. route-04, with the delay
       line and a second hold repair in shift on the global route
       (runs/hold-02.rst), passes hold in shift at every corner (+4.7 ps at
       FF, output hold +29.2 ps) and make scan-sim (runs/route-04.rst). The
       clean run route-05 of the same flow passes them too (+4.8 ps at FF,
       output hold +28.9 ps; runs/route-05.rst).
   * - C-10
     - The SDC of the mux is not specified, and an idle branch could leave
       endpoints unclocked.
     - minor
     - clk_g4 and clk_g3 are defined in all three modes, and the select
       registers are timed in their own source clock.
     - signoff sdc and constrained
   * - C-11
     - No clock slew figure is given for the new tree.
     - minor
     - Sign-off reads every clock pin's slew at TT against 60 ps.
     - signoff clocks (slew at TT): route-02 worst 40.9 ps, route-05
       worst 43.2 ps, passed
   * - H-1
     - Release 2.0 met hold at FF by 4.8 ps, and flat timing of a chip on this
       kit has read hold inside a block 4 to 6 ps worse than the block alone,
       so the block's own hold could fail at the chip.
     - serious
     - The specification keeps 10 ps of hold margin in every mode and corner
       (its "Hold margin"). The hold ECO on the routed release database
       (eco/) adds a delay cell on every endpoint under 12 ps.
     - the ECO's sign-off goal hold_slack_ns of at least 10 ps
       (signoff/rangeley_eia_eco.toml): route-06, +10.7 ps at FF
       in every mode after 146 delay cells, against +5.4 ps on the rebuilt
       release database (runs/route-06.rst)
   * - S-1
     - Each group's flops joined the leaf net of its nearest scan register,
       whatever its clock or gate. A two-stage synchronizer into hclk in the
       north band could find only clk_dp flops within reach, and a group at a
       channel mouth could land on a capture-write gate copy that runs only
       while capture writes, already drives 16 registers, and arrives about
       35 ps after a free leaf at SS.
     - serious
     - Flops join only free leaf nets (clknet_leaf_N_clk_dp,
       clknet_leaf_N_hclk_root). Each group counts the clocks of the
       registers in reach, flop0 takes the more common one and flop1 the
       other where both are present. A register is served only by a group
       with a flop on its own clock.
     - spare check (free leaf and own-clock reach), on the spares database
       of spares-01
   * - S-2
     - The register with enable fed QN straight back through the AO22, so
       with the enable low it toggled every cycle, and it had no reset, so a
       control register built from it stays unknown in four-state simulation.
     - minor
     - The value is stored inverted: D = NAND2(rst_n, AO22(en, d, en_n, QN)),
       which fits one group, and a spare used for control takes the reset.
     - specification, "Group content". Simulated on the cells' Liberty
       models as one group's cells (``make spares-sim``,
       tests/spares/spare_fix.v), which fails with the NAND2 left out
       (``make spares-sim-bad``); not yet built in the database, since no fix
       uses it
   * - S-3
     - Only the nearest group had a stated reach. A three-stage synchronizer
       needs three flops, so two groups, and the second could lie 31 to
       35.5 um away.
     - minor
     - The reach to a second complete group is stated (35 um) and checked.
     - spare check, on the spares database of spares-01
   * - S-4
     - The middle of a 69.2 um channel is 34.6 um from either end, so the
       text "served from the channel's ends" could not hold within 25 um.
       The Manhattan figure also passes over banks that block M1 to M4.
     - minor
     - The text says where channel registers are served from (the gap
       between the stacked pairs, the ends and beside the banks) and that a
       wire round a bank can reach about 35 um or must cross it on M5 and M6.
       The measure is kept, since the route of a fix is not known.
     - specification, "Count and placement"
   * - S-5
     - 117 groups of 5.02 um of row are 158.6 um2, not the 174 um2 stated,
       and two flop clock pins are 1.0 fF before any wire, not "about 1 fF
       with its wire".
     - minor
     - Both figures are taken from the spares database.
     - runs/spares-01.rst
   * - MR-1
     - The masks of a metal revision were judged against make's rebuild of
       release 2.2. Where the rebuild's detailed routing differs from the
       routing that was made, an unchanged layer of the revision is still a
       new mask against 2.2 as made, and reused masks of the upper layers
       would open or short at V4.
     - serious
     - The release record holds a digest of every routing layer as well as
       of the base layers (scripts/layer_digest.py). A revision's masks are
       named by comparing its layers with the record. Where the rebuild's
       routing differs from the record, the revision changes every layer
       that differs and the run record says so.
     - make signoff (layer digests of the spares and revision databases);
       runs/determinism-01.rst for whether detailed routing repeats
   * - MR-2
     - With the select on address[7:2] alone, a term ORed in after the
       slave's region select would set bit 0 on reads of 0x100C, 0x110C,
       0x200C, 0x800C and every other address ending in 0x0C.
     - serious
     - The term goes on register_read_data[3:0], between u_hclk_registers
       and the slave's data phase select, which passes it only in an hclk
       register data phase with reset low. equiv proves the netlist against
       the patched RTL.
     - revision bench (reads at 0x100C and other addresses ending in 0x0C);
       signoff equiv on signoff/rangeley_eia_rev1.toml
   * - MR-3
     - The scan flops give only QN, so a select built from the address
       register's own nets could decode 0x0004 or the wrong upper bits.
     - moderate
     - eco/revision.tcl finds each input by structure (QN of address[k],
       its inverter, the inverter of a2 in u_hclk_registers, the OR4 of a4
       to a7) and stops when one is missing or not unique.
     - revision bench reads of every word from 0x0000 to 0x00FC; equiv
   * - MR-4
     - The base-layer check ran on the spares database only, so a cell
       added by the revision's own repairs would pass it.
     - moderate
     - sign-off's frozen check keeps base_layers against the spares
       database, and scripts/base_layers.py also runs on the revision's
       database against the record. The ECO routes with no repair step that
       could add a cell.
     - signoff frozen on signoff/rangeley_eia_rev1.toml; make base-layers
   * - MR-5
     - A tapped net that uses M5 today would lose those shapes when it is
       routed again below M5, so the M5 and V4 masks would change.
     - moderate
     - The ECO reads the layers of every existing net that it taps and stops
       if one reaches M5. The taps were chosen among nets routed on M1 to M4.
     - eco/revision.tcl (check_layers); frozen layers M5 to M9 and V4 to V8
   * - MR-6
     - A later revision changes ties in one group only while it keeps the
       other two bits, so 3 to 4 needs both groups. Revision 16 does not fit.
     - minor
     - The specification says bits 0 and 1 are tied in group A and bits 2
       and 3 in group B, and that the field counts to 15.
     - specification, "Metal revisions"
   * - MR-7
     - The groups taken by the revision may be the only ones in reach of
       some registers of the slave, and the spare check did not run on a
       revision database.
     - moderate
     - The spare check takes the list of used cells, treats a group with a
       used cell as no longer complete, and lists every register that lost
       its only group within reach.
     - make revision-check on route-09's revision database: PASS, 115
       complete groups free, 195 registers of the shared logic listed as
       having lost their only group within reach (runs/revision-01.rst)
   * - MR-8
     - The plan gave about 2 ns of slack on ahb_hrdata, which is more than
       the 2.08 ns that the 1.8 ns output delay and the uncertainty leave.
     - minor
     - The figure was removed. The run record gives the measured slack of
       ahb_hrdata[3:0] before and after the ECO.
     - runs/revision-01.rst
   * - P-1
     - A pattern-table load and the first injection after it, and a rate
       change. The plan said that table_enable decodes the held hclk access
       address and write flag, so the four table gates would have had an
       enable launched in hclk. The gate's latch closes at a clk_dp edge that
       has no fixed relation to an hclk edge, and a held field that changed
       there could let a pulse through, while the plan gave only set_max_delay
       and no hold on that path.
     - serious
     - The RTL was read: the decode takes the access bus (access_write and
       access_address), which access_response loads into clk_dp registers
       from the held fields at the edge that raises lane_table_access. Every
       table gate enable is therefore launched in clk_dp. The plan now says so
       and names lane_table_access throughout.
     - sign-off's crossings and slack checks on release 3.0's databases (no
       hclk register ahead of a clk_dp gate, hold with the 10 ps margin at
       every gate); the bench's table load and injection runs on the RTL and
       netlists
   * - P-2
     - hresetn alone during a window read. The plan said that every read gate
       is low while hresetn is low. Assertion is asynchronous, and the edge at
       which hresetn falls may or may not clear the slave's state and its
       address-phase register, so a read whose DECODE cycle ends there can
       pass one more read clock edge, and an unsettled address bit can reach
       the gate's enable at that edge.
     - minor
     - The plan states the behaviour as it is: the first edge that samples
       hresetn low closes every read gate, and the edge at which it falls
       may pass one read edge, as ren_in did with the free clock of release
       2.3. A read port keeps no state beyond rdata_out, which no port uses
       before the next window read loads it. The reset clear is not moved
       behind the synchronizer, because that would change the slave's
       response in the cycles after hresetn falls, and every port keeps
       release 2.3's behaviour.
     - the bench's reset runs (hresetn alone in mid-traffic and in each
       cycle of a transfer) on the RTL and netlists
   * - P-3
     - Scan shift and the mutant run. The plan did not say what holds scan_en
       at 0 in the runs that judge the gates, and a gate's enable held at 1 or
       its test pin cut changes no port, so such mutants would survive every
       bench run. make scan-sim compares only scan_out and does not see a
       macro clock that stays still in shift.
     - minor
     - The plan names both sources: the testbench holds scan_mode and scan_en
       at 0 in every functional run, and sign-off's [[inserted]] table holds
       them at 0 for the RTL and synthesized netlist. A mutant on a new
       enable gets sign-off's proof or is set aside as a change of a RAM's
       pins while idle; the mutant run lists which. That make scan-sim does
       not check the macro clock pins in shift is listed as a weakness in
       the specification.
     - sign-off's mutants check on the gated RTL; make scan-sim on the final
       netlists (chains only)
   * - P-4
     - Clock pin slew at the 36 macro pins. The plan gave the gates the drive
       names of the buffers of release 2.3 (an ICGx5 for a BUFx12f, an ICGx2
       for a BUFx6f), which have less drive. On a 25 fF pin an ICGx2 gives
       about 79 ps of slew at TT in its Liberty table, over the 60 ps limit.
     - serious
     - The gates are sized for the pin from the Liberty tables: an ICGx8DC on
       wclk and clk (about 22 ps at TT, 33 ps at SS) and an ICGx5 on rclk
       (about 36 ps at TT). The limit itself is sign-off's clock pin slew at
       TT; the SDC sets no clock-path transition limit.
     - sign-off's clocks check (clock pin slew at TT) on release 3.0's
       databases, and the slews at SS in the run record
   * - P-5
     - Tree targets at the macro clock pins. Each gate's clock pin joins a
       leaf-feeding net after the tree is balanced, and the plan gave no
       figure for what that adds to the net, nor said whether make
       clock-check counts the macro pins in skew and insertion.
     - minor
     - The procedure is release 2.3's, where a BUFx12f or BUFx6f took the
       same place. The plan now says that make clock-check counts the 20
       clk_dp macro clock pins in skew and insertion, and that sign-off's
       clock check takes every macro pin's slew. If a leaf-feeding net misses
       its budget with a gate on it, the gate gets a BUFx16f beside the net's
       driver as the register gates do.
     - make clock-check on release 3.0's revision database in gen4, gen3 and
       shift; the run record's clock figures against release 2.3's
   * - P-6
     - The power figures did not match the stated energy. The plan said
       1.345 pJ on every rising edge, which gives 35.6 mW over the 36 pins,
       not the 71 mW stated, and then the 125 mW goal could not be reached by
       the gates alone. It gave no edge rate per pin and did not name the
       configurations that the goal covers.
     - serious
     - The macros' Liberty was read: the clock pins draw 1.345 pJ on the rise
       and 1.345 pJ on the fall, 2.69 pJ a cycle, which gives the 3.03, 0.67
       and 3.03 mW per pin and 71.3 mW in all. The plan gives the workload's
       enable rates, the expected power after gating (about 95 mW) and the
       four configurations that carry the goal.
     - sign-off's power check (power_mw) on the four databases of release
       3.0; runs/power-01.rst for the breakdown before the change
   * - P-7
     - Release identity and the base-layer check. Release 3.0 adds cells, so
       it cannot be a metal revision of release 2.2, but the plan did not say
       so. The base-layer check would run against release 2.2's record and
       fail, make would replay release 2.2's change lists on the new routing,
       and REVISION would read 1 as in release 2.3.
     - serious
     - Release 3.0 is a new set of base layers (specification, "Metal
       revisions"). Release 2.3's change lists were removed, so a build of
       3.0 times its own flavour swaps, hold ECO and spares hold pass, and
       make lists-record writes 3.0's lists and base-layer record. REVISION
       reads 2 in release 3.0 (doc/interface.rst), built by the revision ECO
       from two spare groups as in release 2.3.
     - make signoff from a clean checkout with 3.0's record (base-layer check
       and its bad input); the patched bench's REVISION checks at value 2
