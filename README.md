# Rangeley-EIA

Rangeley-EIA is the link error injector and analyzer of a Thunderbolt 5 /
USB4 v2 protocol tester ASIC. It carries four lane streams from the SerDes row
through 11b/7T decode, Reed-Solomon check, pattern-driven error injection,
parity regeneration and encode, back to the SerDes row 11 cycles later. A
trigger and capture section records every lane in SRAM, which the fabric reads
over AHB-Lite. It is one flat ASAP7 block with 20 SRAM macros, built for
1,125 MHz in the SS corner in three modes (gen4, gen3, shift) on one layout.

![Release 2.3, metal revision 1 on the base layers of release 2.2 (runs route-10 and route-11, the same file): cells coloured by lane and shared logic, the spare cell groups in red, the two groups that the revision uses in green, the hold ECOs' delay cells in magenta, macros, pins and the top clock levels](runs/route-10-map.png)

The picture is drawn from the revision database's eco.def of run route-10
by flow/layout_map.py (`make revision`, build/revision/eco_map.png); run
route-11, release 2.3, drew the same file byte for byte. Each
lane's cells have their own colour, the 117 spare cell groups are the red
marks, the revision's cells in spare_g074 and spare_g064 the green ones
beside the shared logic, and the delay cells of both hold passes the
magenta squares (all drawn larger than they are), the capture banks (B0 to
B3) and pattern tables stand in the macro band above the lanes, the PHY
pins run along the south edge and AHB-Lite, reset and scan along the north
edge, and the black lines are clk_dp from the clock mux at the die's centre
down to the third buffer level.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for
chip integration are in [doc/integration.rst](doc/integration.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst). The RTL was
frozen at commit d5a2fdb up to release 2.3. The freeze was lifted for release
3.0's clock gates on the 36 SRAM clock pins, because about 71 mW of release
2.3's 161.2 mW went to macro clock edges that do no work (doc/specification.rst,
"Clock gates on the SRAM clocks"), and the RTL was frozen again at commit
cd2ab3f. It was lifted once more for the mend of the codeword aligner at a
hunt restart, and the RTL is frozen at commit 042d5d6.

## Status

### Release 3.0: SRAM clock gates and the aligner mend (run route-13)

Release 3.0 is the block's first full-layer respin: the same function,
outline, pins, pin order and macro places as release 2.3, with a clock gate
(cell_clock_gate, an ICG with its test enable on scan_en) on each of the 36
macro clock pins, opened by that pin's own port enable (doc/specification.rst,
"Clock gates on the SRAM clocks"; review rows P-1 to P-7). The floorplan
finds each gate by query and fixes it beside its pin, and the clock tree
stage feeds it in place of release 2.3's leaf buffer. REVISION reads 2
(doc/interface.rst). Every configuration of release 3.0 carries a goal of
at most 125 mW on sign-off's power figure (gen4 workload at TT), against
161.2 mW in release 2.3 (route-11).

Release 3.0 also carries the mend of the codeword aligner at a hunt restart
(commit 042d5d6). Before it, the codeword that begins in the first receive
word after a write of ALIGN, a rate change or dp_resetn was never checked,
and the capture words around a restart under traffic held bits of the other
hunt. Every release up to 2.3 has both faults. The restart run of the bench
(`+test=restart`) fails on the RTL before the mend in both cases and both
generations and passes on the mended RTL (`make restart-bench-before-mend`,
`make restart-bench`). Sign-off allows twelve bench runs and design.json has
twelve, so the restart run is an extra bench of every sign-off
configuration: sign-off's coverage and mutants checks run it, and its bench
and gatesim checks and the release bars do not. The mend came after
route-12's layout, so release 3.0 was laid out again from synthesis in run
route-13 (runs/route-13.rst), stage by stage in a clone of commits 042d5d6
to f2ef418, with the flavour swaps, the hold ECO and the spares hold pass
timed on its own routing. `make lists-record` wrote release 3.0's change
lists and base-layer record from it (eco/lists, commit f2ef418), and `make
signoff` now replays them.

![Release 3.0, run route-13's revision database: cells coloured by lane and shared logic, the 36 SRAM clock gates as cyan squares beside their macros, spare groups in red, the revision's two groups in green, the hold ECOs' delay cells in magenta](runs/route-13-map.png)

The picture is build/revision/eco_map.png of route-13 (flow/layout_map.py).
Figures of route-13, at commit f2ef418 (runs/signoff.csv holds each
configuration's):

| Check | Release database | Hold ECO | Spares | Revision |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS (28) | SIGNOFF PASS (29) | SIGNOFF PASS (29) | SIGNOFF PASS (29) |
| Setup at SS, gen4 | +5.7 ps | +5.7 ps | +8.1 ps | +8.1 ps |
| Hold, worst mode and corner | +6.2 ps (before the ECO) | +12.0 ps | +12.0 ps | +12.0 ps |
| power_mw, gen4 workload at TT (goal 125) | 91.5 | 91.5 | 91.8 | 91.8 |

- Power falls from 161.2 mW (release 2.3) to 91.5 mW; static IR drop is
  1.85% on VDD and 1.98% on VSS (2.80% and 2.84% in release 2.3). Setup
  at SS is +265.1 ps in gen3 and +620.6 ps in shift on the release
  database. Sign-off's clocks check reads clk_dp skew 64.7 ps and clock pin
  slew 40.4 ps at TT.
- The hold ECO put in 54 delay cells, the spares ECO 110 groups of 11
  cells (1,210) and its hold pass one delay cell. `make base-layers` passed
  against the new record (226,685 instances, digest 2a606a3e...), and
  `make base-layers-bad` failed with a delay cell moved, as it must.
- The revision used spare_g074 and spare_g056 and routed 48 nets on M2 to
  M4 with every other net held. Its ECO needed two mends to find its inputs
  on this routing (a repair buffer on a4, and a3 routed on M6), both in
  eco/revision.tcl (commit f2ef418).
- The project's checks on the revision database passed: floorplan check,
  spare check and its bad input, scan shift through 16 chains, and the
  four-state simulations of both netlists. The clock check on the revision's parasitics gives clk_dp skew
  73.1 ps at SS, insertion at most 336.5 ps, the PHY registers' gen4 and
  gen3 insertion 5.2 ps apart and SLVT 15.6%, and the Liberty views of the
  revision database read back in 144 group checks within 2.1 ps.
- Coverage 99.2% of lines and 99.6% of branches; mutants 29 of 30 and 18 of
  20 caught. Survivors 100 and 106 are the two control mutants of earlier
  releases (below). Survivor 22 sits on a new enable:
  u_lane[2].u_capture_bank[0].u_read_gate's ENA stuck at 1, which only adds
  read clock edges while ren_in is low. No port can show it, and sign-off's
  proof did not decide within its time limit, nor did its set-aside
  analysis replace it, so it stays listed as a survivor; the bars pass.

**`make release` on route-13's revision database gave SIGNOFF PASS, 30
passed under the release bars** (runs/release-3.0.rst): on 2026-12-29, in
a clone of commit a9c4282 whose build folder held route-13's databases,
36 minutes 46 seconds, every figure equal to route-13's record. Nine more
DRC draws on its GDS passed (240 of 400 windows with the run's own).

Open for release 3.0: the breakdown of release 2.3's power by group on its
revision database from sign-off's own power run, with the passthrough run
(runs/power-01.rst); one `make signoff` from a clean checkout that replays
the committed lists, with its time against the 5 hours; the hand-off LEF
compared with release 2.3's by cmp; and doc/integration.rst's figures.
route-12 (runs/route-12.rst), release 3.0's first build before the mend, is
replaced by route-13.

Release 2.3 stays the release of record for chip integration until release
3.0's hand-off LEF has been compared with it and doc/integration.rst gives
release 3.0's figures. It
rebuilds from its own commit: `git checkout 962628f; make signoff`
(runs/route-11.rst), with the aligner faults that this release mends.

### Release 2.3: metal revision 1 (run route-11, SIGNOFF PASS)

Release 2.3 is the block's first metal-only change: a read-only REVISION
register at 0x000C that reads 1, built from the cells of two spare groups
on the base layers of release 2.2 (doc/interface.rst; doc/specification.rst,
"Metal revisions"; review rows MR-1 to MR-8 in doc/design_review.rst). Its
RTL and bench are patches that make applies to a copy
(eco/revision_rtl.patch, eco/revision_tb.patch), the ECO is
eco/revision.tcl (`make revision`), and its sign-off configuration is
signoff/rangeley_eia_rev1.toml (frozen base layers, pins, pin order,
outline, clock tree and layers M5 to M9 and V4 to V8 against the spares
database, equiv against the patched RTL, the 10 ps hold goal).

**Release 2.3 is the revision database of run route-11, at commit 962628f;
`make release` on it gave SIGNOFF PASS (30 passed). Its masks are M1, M2,
M3, M4, V1, V2 and V3**; every base layer and M5 and above are release
2.2's (runs/release-2.3.rst).

Run route-11 (runs/route-11.rst) is one `make signoff
SIGNOFF_RECORD=--record` in a clean clone of 962628f with an empty build
folder and nothing else on the machine. It ran from 17:56:38 to 21:12:40
on 2026-12-27, **3 hours 16 minutes, exit status 0**, with no step done by
hand:

- It rebuilt release 2.0's database, the hold ECO's, the spares database
  and the revision's from committed files; every one of them is the same
  file, byte for byte, as route-10's (runs/determinism-01.rst for the
  cause of the earlier differences and its fix). `make base-layers` passed
  against release 2.2's record (226,450 instances, digest 1a84e516...), and
  its bad input (one delay cell moved by a site) failed as it must.
- SIGNOFF PASS on all four configurations, one at a time: the release
  database (28 passed, hold +5.4 ps at FF before the hold ECO), the hold
  ECO's (29, hold +10.7 ps), the spares database (29, hold +10.6 ps) and
  the revision's (29, setup +8.2 ps at SS, hold +10.6 ps at FF).
- The revision used 10 cells of spare_g074 and spare_g064, routed its 49
  nets on M2 to M4 with every other net held (190 s), and left 115
  complete groups free; 195 registers lost their only group within reach
  (revision check, spare check PASS).
- The project's checks passed on the revision's database: floorplan check,
  spare check and its bad input, scan shift through 16 chains, four-state
  simulations of both netlists, clock check (clk_dp skew 62.0 ps at SS),
  and the Liberty views read back in 144 group checks within 1.9 ps. The
  revision's LEF is byte for byte the spares database's (release 2.2's).
- `make release` followed in the same clone (21:12:55 to 21:36:48):
  **SIGNOFF PASS**, 30 passed under the release bars, its figures within
  the bounds of the record that the sign-off had just written.

The time went to the flow up to the release database (1 hour 7 minutes,
35.5 minutes of it detailed routing), the spares ECO's whole-block routing
(26 minutes), and four sign-offs of 22 to 24 minutes one after another;
the hold ECO, the spares' hold pass and the revision route only their own
nets (5, 3 and 4 minutes). The same stages took longer in route-10 on the
same kind of machine (detailed routing 57 minutes, with identical
results), where the same schedule would have taken about 4 hours
40 minutes; the margin under 5 hours depends on the host.

The figures of this section come from route-11, at commit 962628f, whose
runs/signoff.csv holds its four configurations' figures (the same as
route-10's; from commit f2ef418 on the file holds route-13's). The table below gives the targets for release 2.3.

| Target | Required | Measured (route-11, revision database) |
|---|---|---|
| Slowest lane throughput, Gen 4 workload | at least 40 Gb/s | 49.494 Gb/s |
| Receive pin to transmit pin latency | at most 12 cycles | 11 cycles |
| Coverage of the patched RTL | 90% of lines and branches | 99.2% and 99.6% |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 |
| Metal-only change against release 2.2 | no cell added, removed, moved or resized; M5 to M9 and V4 to V8 unchanged | 0, 0, 0, 0; 41 nets rerouted; frozen 15 of 15; masks M1 to M4 and V1 to V3 |
| Base layers against release 2.2's record | equal | equal (226,450 instances, digest 1a84e516...) |
| Die area | at most 37,101 um2 | 37,101 um2 (241.92 x 153.36 um) |
| Setup at SS, all modes | no negative slack | +8.2 ps (gen4), +258.1 ps (gen3), +562.3 ps (shift) |
| Hold margin, every mode and corner | at least 10 ps | +10.6 ps (at FF, every mode) |
| Signal slew at SS | at most 320 ps | 0 pins over, worst 312.7 ps |
| Clock pin slew at TT | at most 60 ps | 44.9 ps |
| clk_dp skew | 80 ps | 62.0 ps at SS (make clock-check) |
| SLVT share | at most 32% | 15.0% (make clock-check) |
| Static IR drop | 3% per rail | VDD 2.80%, VSS 2.84% at 161.2 mW (estimates: typical-only SRAM views) |
| Routing, DRC, LVS | clean | 0 router violations; DRC passed on the sampled 80 of 400 windows, and on twelve more draws (`--seed 1` to `12`) after the release, 244 distinct windows in all, spare_g074's among them but not spare_g064's (runs/release-2.3.rst); LVS passed (metal traced to pins, no device extraction in this kit) |
| Scan shift through every chain | all chains | 16 of 16 (make scan-sim) |
| Liberty views against the flat block | every interface within 3 ps | 144 of 144 group checks, largest difference 1.9 ps (make views-check) |

route-10 (runs/route-10.rst), the run before, made the same databases and
verdicts but not in one make: it stopped at the revision's routing on a
clock leaf net's M5 guide (fixed in 595f41f), and two of its sign-offs were
killed for memory side by side (46 GB), which led to the one-at-a-time
schedule that route-11 ran.

### Base layers of record: release 2.2 moves to route-09

The layout did not repeat from run to run because OpenROAD's
optimize_mirroring breaks ties in hash order of the nets' addresses
(runs/determinism-01.rst). The flow now mirrors with its own pass in net
name order (mirror_cells), and two clean runs were identical up to detailed
routing. route-08's base layers cannot be rebuilt with it, so the base
layers of record of release 2.2 moved to run route-09 (runs/route-09.rst),
the first run of the new flow and of the ECOs that write their cell
decisions after detailed routing as change lists (eco/lists: the flavour
swaps, the hold ECO's delay cells, the spares ECO's hold pass, and a record
of the spares database's base layers and routing layers). make replays a
committed list instead of timing again, and `make base-layers` compares the
rebuilt spares database with the record (`make base-layers-bad` moves one
delay cell by a site and must fail). route-10 rebuilt those base layers
exactly from the lists and signed its databases off (above). Its routing
layers differ from route-09's, since the hold ECOs now route with every
other net held, so the routing-layer record (eco/lists/layers.json) is
route-10's spares database from now on.

### Release 2.2: spare cells (run route-08, SIGNOFF PASS)

Release 2.2 is release 2.1 with 117 groups of spare cells for metal-only
fixes (doc/specification.rst, "Spare cells"). The figures in this section
are route-08's, whose base layers the present flow does not rebuild (see
above). Run route-08 is one `make
signoff` in a clean clone of commit a6bae4d with an empty build folder
(runs/route-08.rst). In one make it rebuilt release 2.0's database
(**SIGNOFF PASS**, 29 checks passed), applied the hold ECO (**SIGNOFF PASS**
on signoff/rangeley_eia_eco.toml, 30 checks passed, hold at FF +10.4 ps) and
then the spares ECO (`make spares`): 1,287 cells placed in fill with every
earlier cell locked, the spare flops clocked from 123 free leaf nets, the tie
nets, those leaf nets and the 1,507 nets whose wires ran over the spares
routed again, and the hold ECO's procedure once more, which added 13 delay
cells. `signoff run signoff/rangeley_eia_spares.toml` gave **SIGNOFF PASS**
(30 checks passed, frozen against release 2.1 and the 10 ps hold goal among
them, hold at FF +11.8 ps), and `make release` on the same database gave
**SIGNOFF PASS** under the release bars (runs/release-2.2.rst). The
project's own checks, the last step of `make signoff`, ran on the spares
database and all passed: the spare check (and its failure with one group
left out), the floorplan check, the clock check, scan shift through all 16
chains, the four-state simulations, every hand-off view and their read-back.
`make signoff` ended with exit status 0 after 6 hours 24 minutes
(runs/route-08.rst).

Run spares-01 (runs/spares-01.rst) was the first spares ECO, on route-07's
databases, with the same scripts. Its trial metal-only change on a copy of
the spares database (`make spares-trial`: one group's inverter pair put
ahead of a register's D pin) routed in 24 minutes with 13 nets rerouted, and
sign-off's frozen check with base_layers, pins and outline against the
spares database passed: no cell added, removed, moved or resized.

The figures below come from route-08's sign-off of the spares database, at
commit a6bae4d, unless the row says otherwise; those of release 2.2 as
route-10 and route-11 rebuilt it are in runs/signoff.csv at commit 962628f
(rangeley_eia_spares) and runs/route-11.rst. Later commits add records,
the spare-fix simulation (called from `make ci`) and a DRC window count, and
change no script or recipe that `make signoff` runs.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slowest lane throughput, Gen 4 workload | at least 40 Gb/s | 49.494 Gb/s | route-08 bench |
| Receive pin to transmit pin latency | at most 12 cycles | 11 cycles in every traffic run | route-08 bench |
| Bench runs on the RTL | all pass | 12 of 12 | route-08 bench |
| Bench runs on the netlists | all pass | 12 of 12 on each netlist from four starts | route-08 gatesim |
| Coverage | 90% of lines and branches | 99.2% and 99.6% | route-08 coverage |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | route-08 mutants |
| Cells | about 50,000 (MATCH_UNITS 2 to 6) | 87,277 synthesized, 98,700 in release 2.1 as route-08 rebuilt it, 100,000 with the spares | route-08 |
| Spare cells | groups of about ten, 1 to 2% of the cells, every register within about 20 um of a complete group | 117 groups of 11, 1,287 cells (1.3%), registers within 18.9 um (24.3 um in the SRAM channels, limit 25) and a second group within 33.0 um | make spares-check on route-08 |
| Die area | at most 37,101 um2 | 37,101 um2 (241.92 x 153.36 um) | route-08 goals |
| Utilization | 53% at RTL freeze | 53.2% (53.8% with taps) at floorplan, 61.7% routed | route-08 |
| Setup at SS, all modes | no negative slack | +13.0 ps (gen4), +259.4 ps (gen3), +563.1 ps (shift); release 2.1 as route-08 rebuilt it +12.1, +259.0, +563.6 ps | route-08 slack |
| Hold margin, every mode and corner | at least 10 ps | +11.8 ps (at FF); release 2.1 as route-08 rebuilt it +10.4 ps | route-08 goals |
| Hold, gen4 and gen3 | no negative slack | +11.8 ps at FF, +19.9 ps at TT, +31.3 ps at SS | route-08 slack |
| Hold in shift | no negative slack | +11.8 ps at FF, +16.6 ps at TT, +23.2 ps at SS | route-08 slack |
| Spares ECO against release 2.1 | logic, pins, pin order, outline, clock tree and placement unchanged, the spare flops excepted | 1,300 cells added (1,287 spares, 13 delay cells), none removed, resized or moved; 1,565 nets rerouted; 234 spare flops excepted | route-08 frozen |
| Signal slew at SS | at most 320 ps | 0 pins over, worst 314.8 ps | route-08 electrical |
| Port buffers | every port | all ports | route-08 electrical |
| clk_dp insertion at SS | under 350 ps | 321.8 ps (gen4), 325.3 ps (gen3), 326.7 ps (shift) | make clock-check on route-08 |
| clk_dp skew | 80 ps | 61.4 ps at SS, 55.4 ps at TT, 54.4 ps at FF | make clock-check on route-08 |
| gen4 against gen3 at PHY registers | within 20 ps | 3.4 ps at SS | make clock-check on route-08 |
| SLVT share | at most 32% | 15.0% | make clock-check on route-08 |
| Clock pin slew at TT | at most 60 ps | 42.9 ps | route-08 clocks |
| Port registers about their mean | signoff's bound (44.4 ps in gen4) | 8.2 ps (gen4), 31.3 ps (shift, bound 500 ps) | route-08 clocks |
| Static IR drop | 3% per rail | VDD 2.80%, VSS 2.84% at 161.2 mW (estimates: typical-only SRAM views) | route-08 ir |
| Registers against the RTL | all match | 15,443 of 15,530 next states proved; the other 87 (syndrome, parity and injector item registers) undecided, with no difference in 64 random runs of 20,000 cycles | route-08 rtl |
| Routing, DRC, LVS | clean | 0 router violations; DRC passed on the sampled 80 of the 400 windows; nine more draws (`--seed 1` to `9`) passed on spares-01's GDS, about 236 windows in all with its own run's (runs/spares-01.rst); LVS passed (metal traced to pins, no device extraction in this kit) | route-08 |
| Scan shift through every chain | all chains | 16 of 16 on the spares netlist | make scan-sim on route-08 |
| Control outputs known after reset | none unknown | all 8 in 4 starts, synthesized and spares netlists | make xsim on route-08 |
| Liberty views against the flat block (the project's check) | every interface within 3 ps | 144 of 144 group checks, largest difference 1.9 ps | make views-check on route-08 |

What changed from route-07 (release 2.1) to route-08 (release 2.2):

- The specification has a Spare cells section: the group content, flavours
  and drives, ties, clocking, count and placement rule, and what a
  metal-only fix can and cannot do. Its review added S-1 to S-5 to
  doc/design_review.rst.
- The spares ECO (eco/spares.tcl, `make spares`) runs after the hold ECO on
  its database. Its own configuration, signoff/rangeley_eia_spares.toml,
  freezes logic, pins, pin order, outline, clock tree and placement against
  the hold ECO's database, excepts only the spare flops (new registers and
  new sinks), and keeps the 10 ps hold goal. `make signoff` now builds and
  signs off three databases, and `make release` takes the spares
  configuration.
- The spare leakage is 0.62 uW at TT and 6.0 uW at SS, and the spare flops'
  clock pins draw 0.12 mW at TT (`make spares-power`).
- In route-08 the spares' own routing took one endpoint to 8.1 ps of hold
  (shift at SS), under the margin, and the ECO's hold pass mended it with
  the rest (13 delay cells), leaving +11.8 ps at FF (runs/route-08.rst).

### Release 2.1 (route-07)

Run route-07 is one `make signoff` in a clean clone of commit 432563f, with
an empty build folder, which ended with exit status 0 after 3 hours 55
minutes. It rebuilt release 2.0's database (SIGNOFF PASS, 29 checks passed,
hold at FF +5.3 ps) and applied the hold ECO, whose database gave SIGNOFF
PASS on signoff/rangeley_eia_eco.toml (30 checks passed, hold at FF
+10.7 ps), also under the release bars (runs/route-07.rst,
runs/release-2.1.rst). Release 2.1 is the starting point of release 2.2,
which replaces it. Release 2.0 (route-05, runs/release-2.0.rst) is replaced
too.

### Closed and open

Closed: the specification, interface, integration notes and review table, the
reference model, the RTL (frozen) with its testbench, coverage and mutants in
CI, constraints for the three modes, the flow from synthesis through scan,
clock tree, routing, ECO and GDS, the hold ECO on the routed release database
and the spares ECO on the hold ECO's database, each with its own sign-off
configuration, the spare check, the hand-off views, the scan shift and
four-state simulations, the read-back of the Liberty views, and sign-off:
route-08, one `make signoff` from a clean checkout, gives SIGNOFF PASS for
the rebuilt release database, the hold ECO's database and the spares
database (11.8 ps of hold at FF against the 10 ps margin), and `make
release` gives SIGNOFF PASS on the spares database. Also closed: the cause
of the layouts that did not repeat, a flow that repeats up to the release
database (detailed routing at 8 threads included, route-10 against
route-09), base layers of release 2.2 that make rebuilds exactly from
committed change lists (route-10), and release 2.3, metal revision 1: one
`make signoff` from a clean checkout in 3 hours 16 minutes with SIGNOFF PASS
for all four configurations and the base-layer check passing, and `make
release` on the revision configuration with SIGNOFF PASS (route-11, commit
962628f; masks M1 to M4 and V1 to V3). Also closed: the mend of the codeword
aligner at a hunt restart with its bench run, and release 3.0's four
databases with SIGNOFF PASS on all four configurations, the 125 mW power
goal met (91.5 mW) and the base-layer check against 3.0's record (route-13,
commit f2ef418).

Open, or known and left as it is:

- Release 3.0 passed `make release` on route-13's databases, which were
  built stage by stage; no clean `make signoff` has replayed its lists (so
  its 5 hours are not measured), its hand-off LEF has not been compared
  with release 2.3's by cmp, doc/integration.rst still gives release 2.3's
  figures, and release 2.3's power breakdown by group from sign-off's own
  power run is still to be made (runs/power-01.rst).
- Sign-off allows twelve bench runs, so the hunt restart run is an extra
  bench: sign-off's coverage and mutants checks run it, `make
  restart-bench` puts it through the bench check, and neither sign-off's
  gatesim nor the release bars run it. On the netlists the mend stands
  through the equivalence checks alone.
- The restart test's setup of an ALIGN round repeats in two of its tasks
  (restart_align_round and restart_bad_round, found by the duplicates
  tool); left as it is, since the sign-offs ran on that bench.

- Hold at FF is +10.6 ps on release 2.3 (route-11), 0.6 ps above the
  10 ps goal, with no endpoint under it: the thinnest margin of the
  release. The replayed lists place the cells that route-09's timing
  chose, and the held routing of their nets gives the wires it gives; a
  later metal revision that touches a hold path has little room.
- Sign-off's DRC deck samples 80 of 400 windows a draw. In 13 draws on
  release 2.3's GDS (all passed, 244 windows) spare_g064's window, where
  part of the revision's new metal lies, was never drawn
  (runs/release-2.3.rst).
- The 5 hours of `make signoff` were met at 3 hours 16 minutes in
  route-11; route-10's stage times on a slower host sum to about
  4 hours 40 minutes for the same schedule, so the margin depends on the
  machine.
- A sign-off run of this block takes up to about 26 GB (route-10, sampled every 30 s), so
  two cannot run side by side on this 47 GB machine, and one beside the
  spares ECO's whole-block routing (35 GB) cannot either.
- Routing an ECO's own nets with every other net held (eco/route_held.py)
  serves the hold ECO, the spares' hold pass and the revision. Held boxes
  are of shape type COREWIRE, since the router reads NONE boxes half a width
  longer at each end (19 corner-spacing misses on route-08's hold ECO);
  guides above the ECO's top layer on the nets it routes are lowered to it
  (route-10's revision). The spares ECO, whose 1,500 nets over the groups
  need their neighbours to move, routes the whole block; held, it kept 9
  shorts after 12 iterations (runs/route-10.rst). `make spares-trial`, which routes
  held too, ran after route-11 on its spares database: one group's inverter
  pair put ahead of a register's D pin, 4 nets routed in 52 s, sign-off's
  frozen check (base layers, pins, outline) and routing check passed
  (runs/route-11.rst).

- The cell count is 75% over the estimate of 50,000 at the smallest
  MATCH_UNITS (runs/synthesis.rst). Nothing was cut to meet it.
- Hold at FF rests on two ECO passes: +10.4 ps after the first, 8.1 ps
  (shift at SS) once the spares were routed, and +11.8 ps after the second
  pass (route-08; spares-01 read +10.7, 10.1 and +11.6 ps). Endpoints that a
  pass leaves alone can move by a ps or two when their drivers' nets are
  routed again, and routing the spares' leaf nets moves clock arrivals, so
  the second pass is needed, not a formality. In route-10, with both
  passes replayed from route-09's lists and their nets routed held, sign-off
  read +10.7 ps on the hold ECO's database and +10.6 ps on the spares and
  revision databases: 0.6 ps above the goal.
- A metal-only fix that uses a group beside an SRAM bank can need up to
  about 35 um of wire round the bank on M2 to M4, since the spare reach is
  measured straight (doc/design_review.rst, S-4). The enable register of
  S-2 and the other fixes of the specification are simulated on the cells'
  Liberty models as one group's cells (`make spares-sim`), not built in the
  database.
- The spares ECO routes again every net with a wire over a spare (1,507 in
  route-08, 1,500 in spares-01). Without that, detailed routing stopped at 302 shorts and
  spacing violations.
- Up to route-08 the flow did not repeat: the reports matched up to
  detailed routing, but the databases differed from the clock tree's repair
  on, in the orientation of a few cells (setup at SS in gen4 on the release
  database +9.4 ps in route-05, +11.5 ps in route-06, +7.8 ps in route-07,
  +12.3 ps in route-08, +8.7 ps in route-09).
- The four-state simulation gives the clock mux flops and select_age, which
  have no reset by design, a known value whenever they would be unknown
  before 32 ns (doc/specification.rst, "Four-state reset simulation").
- The hclk scan chain has 233 flops against about 1,013 in each clk_dp chain,
  since a chain stays in one clock domain.
- The incremental global router failed inside the main flow's repair
  sessions (GRT-0229) and in a swap callback, so the repairs on the global
  route still route every net again. It works in the ECOs, which open it
  before their edits on the routed database. The spares ECO's detailed
  routing still walks the whole design (28 minutes, 35 GB), and the router
  stopped on DRT-1231 at a scan-enable pin away from any new cell twice in
  spares-01 and once in route-08's hold ECO (both whole-block routes), which
  a second attempt routed.
- The worst setup path (+13.0 ps at SS in route-08, +7.8 ps in spares-01) is the register read from
  access_address in the shared access logic to each lane's response data,
  a long path whose wires change with every detailed route.
- Two control mutants of sign-off's default draw survive (18 of 20 caught,
  the bar is 14). Both sit in the injector's build of the next codeword's
  head, which the specification does not describe, so the bench has no check
  that could catch them. They changed no port in lockstep runs of the whole
  bench, and a k-induction proof at the injector shows they cannot under
  three assumptions on the injector's inputs. The spacing and lock
  assumptions held in every cycle of those runs but are argued from the
  aligner, not proved (runs/mutants-01.rst, runs/mutants-02.rst). `make
  mutant-proofs` and `make mutant-lockstep` rerun both.
- Power and IR drop rest on the SRAMs' typical-only views and the stated
  macro powers, so they are estimates.
- The Liberty views have been read back only in a wrapper against the flat
  block (`make views-check`): all 111 constrained interface checks agree
  within 1.9 ps on the spares database of route-08 and of spares-01, within
  1.8 ps on route-07's and within 1.9 ps on route-06's (runs/route-08.rst,
  runs/spares-01.rst, runs/route-07.rst, runs/views-check-02.rst). Each mode
  and corner has a late view for setup and an early one (_min) for hold,
  both carrying the block's derates, so the chip must set the block cell's
  derate to 1.0 (doc/integration.rst). The check's 3 ps tolerance misses a
  view written with the drivers kept at FF (1.9 to 2.9 ps off). The SDF
  behind the views gives each cell's conditional arcs one entry, their
  extremes, which reads up to 0.94 ps pessimistic in shift against the flat
  block, where case analysis leaves one arc of the clock mux. No chip-level
  timing with the views has run; the chip's sign-off should time the netlist
  and SPEF.

## Tools

The flow needs the machine's EDA installation and nothing from the network:

| tool | used for |
|---|---|
| signoff | the project's sign-off (only SIGNOFF PASS is signed off) |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing, ECO, views |
| Verilator | the testbench (through signoff) |
| Icarus Verilog | scan shift, four-state reset and spare-fix simulations |
| patch (Debian) | the revision's RTL and bench patches, applied to a copy |
| KLayout | GDS and layout pictures |
| Python 3.11 | the reference model, floorplan and scan scripts |
| ASAP7 platform of OpenROAD-flow-scripts | cells, macros, technology |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the revision's patched bench beside it, the hunt restart run through sign-off's bench check and its failure on the RTL before the aligner mend, the model's tests, the spare-fix simulation and its bad input, the flow through placement with its checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement with timing repair |
| `make final` | clock tree, routing, the flavour swap ECO, the release database, netlist, DEF and GDS |
| `make eco` | the hold ECO on the release database: count, delay cells, incremental routing, netlist, GDS, picture and the slack before and after (build/eco) |
| `make spares` | the spares ECO on the hold ECO's database: spare groups in fill, tie and clock nets, the nets over the spares routed again, then the hold ECO's procedure once more, netlist, GDS, picture, slack before and after, and the spares' power (build/spares) |
| `make spares-check`, `make spares-check-bad` | the spare check on the spares database, and the same check with one group left out, which must fail |
| `make spares-sim`, `make spares-sim-bad` | the specification's spare-cell fixes (enable register with reset, register stage, XOR, AND) as one group's cells on the Liberty models against a reference model, and the enable register without its NAND2, which must fail (run by `make ci`) |
| `make spares-trial` | a metal-only change on a copy of the spares database, and sign-off's frozen check with base_layers against it (build/spares_trial) |
| `make revision` | metal revision 1 on the spares database: the patched RTL's synthesis, the REVISION logic from two spare groups, its own nets routed on M2 to M4 with every other net held, netlist, GDS, picture, timing and the layers it changed (build/revision) |
| `make revision-check` | the spare check with the cells the revision uses, and the base-layer check of the revision's database |
| `make restart-bench`, `make restart-bench-before-mend` | the hunt restart run (`+test=restart`, an extra bench of the sign-off configurations) through sign-off's bench check, and the same on a copy of the RTL before the aligner mend (tests/cases/aligner_before_mend.patch), where case 1 and every capture round must fail in both generations (run by `make ci`) |
| `make revision-bench`, `make revision-bench-frozen-rtl` | the patched bench on the patched RTL, and on the frozen RTL, where it must fail on REVISION alone |
| `make base-layers`, `make base-layers-bad` | the rebuilt spares database's base layers against eco/lists/base_layers.txt, and the same with one delay cell moved by a site, which must fail |
| `make lists-record` | copies the change lists and the base-layer and routing-layer records of the databases just built into eco/lists, for a release to commit |
| `make signoff` | everything above from a clean checkout: the release database, then (flow/signoff.sh) the hold ECO, the spares ECO and the revision one after another, their outputs, the base-layer checks and the project's own checks beside them, and the four sign-offs one at a time as their databases are ready; `SIGNOFF_RECORD=--record` writes their figures to runs/signoff.csv; each stage's start and end in build/flow/logs/signoff_timeline.txt |
| `make release` | `signoff run --release` of the revision configuration on the database that `make signoff` left: the release bars, where an open item fails too, and its figures against the record |
| `make signoff-checks` | floorplan check, spare check and its bad input, clock check, scan shift and four-state simulations, hand-off views and their read-back |
| `make views` | LEF, Liberty per mode and corner, netlist, SPEF, SDCs, pin order and timing reports of the spares database in build/views |
| `make views-check` | each Liberty view timed as a cell against the flat block, interface by interface; `make views-bad` writes a view that it must fail |
| `make clock-check` | clk_dp skew, insertion, PHY register match and SLVT share in every mode and corner |
| `make scan-sim`, `make xsim` | scan shift and four-state reset simulations; `make sim-bad-inputs` shows that both fail on broken netlists |
| `make ir-estimate` | static IR drop of the placed design, and the chip grid's feed points |
| `make mutant-proofs`, `make mutant-lockstep` | proofs and lockstep bench runs of the two surviving mutants (tests/mutants); `make mutant-bad-inputs` shows that both fail on a mutant that the bench catches and on proofs without an assumption |

`build/` holds every result and is never committed. In route-05 the whole of
`make signoff`, without the ECO, took 2 hours 8 minutes at 4 threads (8 for
detailed routing), with 34 GB of memory at its peak. In route-06 the flow to
the release database took 1 hour 35 minutes and its sign-off 21 minutes, the
hold ECO 34 minutes (35.7 GB at its peak in detailed routing), the ECO's
release sign-off 26 minutes and the project's checks and views 25 minutes.
route-07, the whole `make signoff` with the ECO, took 3 hours 55 minutes on 15
cores, its first half hour shared with other jobs: the flow 1 hour 55, the
hold ECO 38 minutes, the two sign-offs 28 and 25 minutes, and the project's
checks, with the views' SDF sessions, 28 minutes. In spares-01 the spares ECO
took 31 minutes (with one detailed route of 22 minutes at 35 GB), its hold
pass 31 minutes, and the spares' sign-off 26 minutes. route-08, the whole
`make signoff` with three databases, took 6 hours 24 minutes on 15 cores, its
first two hours shared with DRC draws: the flow 2 hours 6 minutes (47
minutes of detailed routing), the hold ECO 53 minutes, the three sign-offs
30, 30 and 30 minutes, the spares ECO with its hold pass 78 minutes (two
detailed routes of 25 minutes at 35 to 36 GB), and the project's checks 37
minutes beside `make release` (33 minutes, 14.9 GB). In route-09 the flow to
the release database took 2 hours 17 minutes beside a second run of the
flow up to the global route (54 minutes of detailed routing, 34.6 GB). In
route-10 it took 2 hours 12 minutes (57 minutes of detailed routing, the
global route slowed by trials beside it), the hold ECO 7.6 minutes, the
spares ECO 32 minutes (35 GB), its hold pass 3 minutes, the revision 5.4
minutes, and a sign-off run 27 to 30 minutes alone at up to 26 GB; two
sign-offs side by side reached 46 GB and were killed (runs/route-10.rst).
route-11, the whole `make signoff` with four databases and the sign-offs
one at a time, took 3 hours 16 minutes: the flow 1 hour 7 minutes (35.5
minutes of detailed routing at up to 33.5 GB), the hold ECO 5 minutes, the
spares ECO 26 minutes (35 GB) and its hold pass 3, the revision 4, the four
sign-offs 22 to 24 minutes each, and `make release` 24 minutes after it
(runs/route-11.rst).
Start `make signoff` at the beginning of a working session, with nothing
else on the machine.
