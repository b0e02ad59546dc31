# Rangeley-EIA

Rangeley-EIA is the link error injector and analyzer of a Thunderbolt 5 /
USB4 v2 protocol tester ASIC. It carries four lane streams from the SerDes row
through 11b/7T decode, Reed-Solomon check, pattern-driven error injection,
parity regeneration and encode, back to the SerDes row 11 cycles later. A
trigger and capture section records every lane in SRAM, which the fabric reads
over AHB-Lite. It is one flat ASAP7 block with 20 SRAM macros, built for
1,125 MHz in the SS corner in three modes (gen4, gen3, shift) on one layout.

![Routed block of route-05: cells coloured by lane and shared logic, macros, pins and the top clock levels](runs/route-05-map.png)

The picture is drawn from route-05's final.def by flow/layout_map.py. Each
lane's cells have their own colour, the capture banks (B0 to B3) and pattern
tables stand in the macro band above the lanes, the PHY pins run along the
south edge and AHB-Lite, reset and scan along the north edge, and the black
lines are clk_dp from the clock mux at the die's centre down to the third
buffer level. A picture with every routed layer is runs/route-05.png.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for
chip integration are in [doc/integration.rst](doc/integration.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst). The RTL is
frozen at commit d5a2fdb.

## Status

### Sign-off of record: route-05 (SIGNOFF PASS)

Run route-05 is `make signoff` in a clean clone of commit e406026, with an
empty build folder and no stage resumed. It took 2 hours 8 minutes from
synthesis to the end of the project's checks. `signoff run
signoff/rangeley_eia.toml` gave **SIGNOFF PASS** in gen4, gen3 and shift: 29
checks passed, none failed, and frozen, antenna, rebuilt, levels and faults
are not applicable to this block. The record check compared it against
route-04's figures and passed, and runs/signoff.csv was then renewed from
route-05 by a `--record` run on the same database, which also passed. The project's own checks
passed on the same database: the floorplan check, the clock check on
sign-off's SPEF, scan shift through all 16 chains and the four-state
simulations of both netlists (runs/route-05.rst, runs/route-05-excerpt.txt).
signoff/pending was empty then. It now lists `views-check`, the read-back of
the Liberty views added after route-05, which fails on them
(runs/views-check-01.rst).

The figures below come from route-05, at commit e406026.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slowest lane throughput, Gen 4 workload | at least 40 Gb/s | 49.494 Gb/s | route-05 bench |
| Receive pin to transmit pin latency | at most 12 cycles | 11 cycles in every traffic run | route-05 bench |
| Bench runs on the RTL | all pass | 12 of 12 | route-05 bench |
| Bench runs on the netlists | all pass | 12 of 12 on each netlist from four starts | route-05 gatesim |
| Coverage | 90% of lines and branches | 99.2% and 99.6% | route-05 coverage |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | route-05 mutants |
| Cells | about 50,000 (MATCH_UNITS 2 to 6) | 87,277 synthesized, 98,553 final | route-05 |
| Die area | at most 37,101 um2 | 37,101 um2 (241.92 x 153.36 um) | route-05 goals |
| Utilization | 53% at RTL freeze | 53.2% (53.8% with taps) at floorplan, 61.2% routed | route-05 |
| Setup at SS, all modes | no negative slack | +9.4 ps (gen4), +258.4 ps (gen3), +563.6 ps (shift) | route-05 slack |
| Hold, gen4 and gen3 | no negative slack | +4.8 ps at FF, +11.9 ps at TT, +27.3 ps at SS | route-05 slack |
| Hold in shift | no negative slack | +4.8 ps at FF, +10.7 ps at TT, +13.3 ps at SS; output hold +28.9 ps at FF | route-05 slack |
| Signal slew at SS | at most 320 ps | 0 pins over, worst 314.9 ps | route-05 electrical |
| Port buffers | every port | all ports | route-05 electrical |
| clk_dp insertion at SS | under 350 ps | 320.4 ps (gen4), 323.3 ps (gen3), 325.5 ps (shift) | make clock-check on route-05 |
| clk_dp skew | 80 ps | 59.9 ps at SS, 54.0 ps at TT, 53.1 ps at FF | make clock-check on route-05 |
| gen4 against gen3 at PHY registers | within 20 ps | 2.9 ps at SS | make clock-check on route-05 |
| SLVT share | at most 32% | 15.2% | make clock-check on route-05 |
| Clock pin slew at TT | at most 60 ps | 43.2 ps | route-05 clocks |
| Port registers about their mean | signoff's bound (44.4 ps in gen4) | 8.7 ps (gen4), 29.0 ps (shift, bound 500 ps) | route-05 clocks |
| Static IR drop | 3% per rail | VDD 2.79%, VSS 2.84% at 160.8 mW (estimates: typical-only SRAM views) | route-05 ir |
| Registers against the RTL | all match | 15,443 of 15,530 next states proved; the other 87 (syndrome, parity and injector item registers) undecided, with no difference in 64 random runs of 20,000 cycles | route-05 rtl |
| Routing, DRC, LVS | clean | 0 router violations; DRC passed on five draws of 80 of the 400 windows; LVS passed (metal traced to pins, no device extraction in this kit) | route-05, release-2.0 |
| Scan shift through every chain | all chains | 16 of 16 on the final netlist | make scan-sim on route-05 |
| Control outputs known after reset | none unknown | all 8 in 4 starts, synthesized and final netlists | make xsim on route-05 |

What changed from route-02 to route-05, each with its record in runs/
(route-04 was the same flow, run in a working copy from route-02's
placement):

- The hclk test mux takes scan_clk through a delay line of ten BUFx4f, so
  in shift the hclk registers sit at the clk_dp registers' mean arrival,
  which the tester's strobe refers to, instead of 84 to 118 ps ahead of it.
  That closed output hold on ahb_hrdata in shift (clock-tree-03.rst).
- The repairs on the global route use sign-off's capacitance for M5 to M7
  (7 to 44% over the platform's) and a 20 ps setup margin. That closed the
  two long nets over the slew limit (slew-01.rst).
- A new stage repairs hold in shift once more on the final global route,
  after the gen4 repairs, which had split a flop's output net on a path
  between the hclk and clk_dp trees (hold-02.rst).

### Release 2.0

Release 2.0 is the layout of run route-05. `make release` (`signoff run
signoff/rangeley_eia.toml --release`) on the database that route-05's `make
signoff` left, at the same commit, gave **SIGNOFF PASS** under the release
bars, with 29 checks passed (runs/release-2.0.rst). doc/integration.rst and
the hand-off views describe release 2.0. The views are build results: `make
signoff` of commit e406026 or later rebuilds them, and
runs/views-excerpt-route-05.txt holds their timing summaries. Release 1.0
(route-02, runs/release-1.0.rst) was not signed off and is replaced.

### Closed and open

Closed: the specification, interface, integration notes and review table,
the reference model, the RTL (frozen) with its testbench, coverage and
mutants in CI, constraints for the three modes, the flow from synthesis
through scan, clock tree, routing, ECO and GDS, the hand-off views, the scan
shift and four-state simulations, and sign-off: one unbroken `make signoff`
from a clean checkout (route-05) gives SIGNOFF PASS, and the project's clock
check meets every target on its database.

Open, or known and left as it is:

- The cell count is 75% over the estimate of 50,000 at the smallest
  MATCH_UNITS (runs/synthesis.rst). Nothing was cut to meet it.
- Hold at FF is met by 4.8 ps. The sign-off command's notes on this kit
  report that flat timing of a chip read hold inside a block 4 to 6 ps worse
  than the block alone, so the chip's flat timing must check it
  (doc/integration.rst). No chip exists here to run that.
- The flow repeats closely but not to the bit: route-04 and route-05 agree
  in every report up to detailed routing, and setup after it differed by
  3.3 ps (runs/route-05.rst).
- The four-state simulation gives the clock mux flops and select_age, which
  have no reset by design, a known value whenever they would be unknown
  before 32 ns (doc/specification.rst, "Four-state reset simulation").
- The hclk scan chain has 233 flops against about 1,013 in each clk_dp chain,
  since a chain stays in one clock domain.
- The incremental global router crashes on this design (GRT-0229, GRT-0183),
  so each repair on the global route routes every net again, and the ECO on
  the routed database only swaps threshold flavours.
- The worst setup path (+9.4 ps at SS) is the register read from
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
- The Liberty views are optimistic at every interface against the flat
  block: phy_rx setup in gen4 at SS reads 57.6 ps in the view and 27.7 ps
  flat, and output hold up to 71 ps better. write_timing_model leaves out the
  derates, the drivers' slew and the shortest output paths. `make
  views-check` fails on them and stands in signoff/pending, and the chip must
  time the netlist and SPEF (runs/views-check-01.rst).

## Tools

The flow needs the machine's EDA installation and nothing from the network:

| tool | used for |
|---|---|
| signoff | the project's sign-off (only SIGNOFF PASS is signed off) |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing, ECO, views |
| Verilator | the testbench (through signoff) |
| Icarus Verilog | scan shift and four-state reset simulations |
| KLayout | GDS and layout pictures |
| Python 3.11 | the reference model, floorplan and scan scripts |
| ASAP7 platform of OpenROAD-flow-scripts | cells, macros, technology |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the model's tests, the flow through placement with its checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement with timing repair |
| `make final` | clock tree, routing, ECO, the final database, netlist, DEF and GDS |
| `make signoff` | everything above from a clean checkout, then `signoff run` and the project's own checks |
| `make release` | `signoff run --release` on the database that `make signoff` left: the release bars, where an open item fails too |
| `make signoff-checks` | floorplan check, clock check, scan shift and four-state simulations, hand-off views and their read-back |
| `make views` | LEF, Liberty per mode and corner, netlist, SPEF, SDCs, pin order and timing reports in build/views |
| `make views-check` | each Liberty view timed as a cell against the flat block, interface by interface; `make views-bad` writes a view that it must fail |
| `make clock-check` | clk_dp skew, insertion, PHY register match and SLVT share in every mode and corner |
| `make scan-sim`, `make xsim` | scan shift and four-state reset simulations; `make sim-bad-inputs` shows that both fail on broken netlists |
| `make ir-estimate` | static IR drop of the placed design, and the chip grid's feed points |
| `make mutant-proofs`, `make mutant-lockstep` | proofs and lockstep bench runs of the two surviving mutants (tests/mutants); `make mutant-bad-inputs` shows that both fail on a mutant that the bench catches and on proofs without an assumption |

`build/` holds every result and is never committed. The whole of `make
signoff` took 2 hours 8 minutes in route-05 at 4 threads (8 for detailed
routing), with 34 GB of memory at its peak: 39 minutes of it detailed
routing, 23 the signoff run and 18 the project's checks and views.
