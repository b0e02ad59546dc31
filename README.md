# Rangeley-EIA

Rangeley-EIA is the link error injector and analyzer of a Thunderbolt 5 /
USB4 v2 protocol tester ASIC. It carries four lane streams from the SerDes row
through 11b/7T decode, Reed-Solomon check, pattern-driven error injection,
parity regeneration and encode, back to the SerDes row 11 cycles later. A
trigger and capture section records every lane in SRAM, which the fabric reads
over AHB-Lite. It is one flat ASAP7 block with 20 SRAM macros, built for
1,125 MHz in the SS corner in three modes (gen4, gen3, shift) on one layout.

![Routed block of route-07 after the hold ECO: cells coloured by lane and shared logic, the ECO's delay cells in magenta, macros, pins and the top clock levels](runs/route-07-map.png)

The picture is drawn from the hold ECO's eco.def of route-07 by
flow/layout_map.py. Each lane's cells have their own colour, the ECO's delay
cells are the magenta squares (drawn larger than they are), the capture banks
(B0 to B3) and pattern tables stand in the macro band above the lanes, the PHY
pins run along the south edge and AHB-Lite, reset and scan along the north
edge, and the black lines are clk_dp from the clock mux at the die's centre
down to the third buffer level.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for
chip integration are in [doc/integration.rst](doc/integration.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst). The RTL is
frozen at commit d5a2fdb.

## Status

### Sign-off of record: route-07 (SIGNOFF PASS for the release database and its ECO)

Run route-07 is one `make signoff` in a clean clone of commit 432563f, with
an empty build folder, which ended with exit status 0 after 3 hours 55
minutes. It rebuilt release 2.0's database, and `signoff run
signoff/rangeley_eia.toml` on it gave **SIGNOFF PASS** (29 checks passed,
hold at FF +5.3 ps). The hold ECO (eco/) added 142 delay cells and routed the
nets that it touched, without a stop, and `signoff run
signoff/rangeley_eia_eco.toml` on its database gave **SIGNOFF PASS** (30
checks passed, frozen and the 10 ps hold goal among them, hold at FF
+10.7 ps). The project's own checks on the ECO's database all passed: the
floorplan check, the clock check on sign-off's SPEF, scan shift through all
16 chains, the four-state simulations of the synthesized and ECO netlists,
every hand-off view, and the read-back of the Liberty views (`make
views-check`, 144 group checks within 3 ps). `make release` in the same clone
gave **SIGNOFF PASS** under the release bars (30 checks passed)
(runs/route-07.rst, runs/route-07-excerpt.txt).

The figures below come from route-07, on the ECO's database unless the row
says otherwise, at commit 432563f.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slowest lane throughput, Gen 4 workload | at least 40 Gb/s | 49.494 Gb/s | route-07 bench |
| Receive pin to transmit pin latency | at most 12 cycles | 11 cycles in every traffic run | route-07 bench |
| Bench runs on the RTL | all pass | 12 of 12 | route-07 bench |
| Bench runs on the netlists | all pass | 12 of 12 on each netlist from four starts | route-07 gatesim |
| Coverage | 90% of lines and branches | 99.2% and 99.6% | route-07 coverage |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | route-07 mutants |
| Cells | about 50,000 (MATCH_UNITS 2 to 6) | 87,277 synthesized, 98,553 in the release database, 98,695 after the ECO | route-07 |
| Die area | at most 37,101 um2 | 37,101 um2 (241.92 x 153.36 um) | route-07 goals |
| Utilization | 53% at RTL freeze | 53.2% (53.8% with taps) at floorplan, 61.2% routed | route-07 |
| Setup at SS, all modes | no negative slack | +7.5 ps (gen4), +257.9 ps (gen3), +562.6 ps (shift); release database +7.8, +258.1, +562.7 ps | route-07 slack |
| Hold margin, every mode and corner | at least 10 ps | +10.7 ps (at FF); release database +5.3 ps | route-07 ECO goals |
| Hold, gen4 and gen3 | no negative slack | +10.7 ps at FF, +20.1 ps at TT, +31.2 ps at SS | route-07 slack |
| Hold in shift | no negative slack | +10.7 ps at FF, +14.1 ps at TT, +14.9 ps at SS; output hold +28.8 ps at FF | route-07 slack, views |
| ECO against the release database | logic, pins, pin order, outline, clock tree and placement unchanged | 142 cells added, none removed, resized or moved; 300 nets rerouted | route-07 frozen |
| Signal slew at SS | at most 320 ps | 0 pins over, worst 312.6 ps | route-07 electrical |
| Port buffers | every port | all ports | route-07 electrical |
| clk_dp insertion at SS | under 350 ps | 321.4 ps (gen4), 324.2 ps (gen3), 327.2 ps (shift) | make clock-check on route-07 |
| clk_dp skew | 80 ps | 61.5 ps at SS, 55.5 ps at TT, 54.6 ps at FF | make clock-check on route-07 |
| gen4 against gen3 at PHY registers | within 20 ps | 2.8 ps at SS | make clock-check on route-07 |
| SLVT share | at most 32% | 15.2% | make clock-check on route-07 |
| Clock pin slew at TT | at most 60 ps | 43.4 ps | route-07 clocks |
| Port registers about their mean | signoff's bound (44.4 ps in gen4) | 8.5 ps (gen4), 28.6 ps (shift, bound 500 ps) | route-07 clocks |
| Static IR drop | 3% per rail | VDD 2.80%, VSS 2.84% at 160.8 mW (estimates: typical-only SRAM views) | route-07 ir |
| Registers against the RTL | all match | 15,443 of 15,530 next states proved; the other 87 (syndrome, parity and injector item registers) undecided, with no difference in 64 random runs of 20,000 cycles | route-07 rtl |
| Routing, DRC, LVS | clean | 0 router violations; DRC passed on 80 of the 400 windows, and on four more draws of 80 (seeds 1 to 4); LVS passed (metal traced to pins, no device extraction in this kit) | route-07 |
| Scan shift through every chain | all chains | 16 of 16 on the ECO's netlist | make scan-sim on route-07 |
| Control outputs known after reset | none unknown | all 8 in 4 starts, synthesized and ECO netlists | make xsim on route-07 |
| Liberty views against the flat block (the project's check) | every interface within 3 ps | 144 of 144 group checks, largest difference 1.8 ps | make views-check on route-07 |

What changed from route-05 (release 2.0) to route-07 (release 2.1):

- The specification now keeps 10 ps of hold margin in every mode and corner,
  for the 4 to 6 ps that flat chip timing reads worse than the block alone
  and for the spread between rebuilds.
- The hold ECO (eco/, `make eco`) times the rebuilt release database in each
  mode and corner, puts an HB1xp67 delay cell on every endpoint under 12 ps,
  places the new cells where nearby fill makes way with every other cell
  locked, and routes only the nets that it touched by incremental global and
  detailed routing (runs/hold-eco-01.rst, runs/route-07.rst). Its own
  configuration, signoff/rangeley_eia_eco.toml, freezes logic, pins, pin
  order, outline, clock tree and placement against the release database and
  sets the hold goal. The RTL, constraints and flow of release 2.0 are
  unchanged, and `make signoff` rebuilds release 2.0's database first.
- The Liberty views carry the block's derates, come as a late view for setup
  and an early one (_min) for hold, and give each output its arrivals at the
  constraints' load; `make views-check` reads them back within 3 ps of the
  flat block (runs/views-check-02.rst). The views of release 2.0 failed that
  check with 107 optimistic differences (runs/views-check-01.rst).

### Release 2.1

Release 2.1 is the ECO's database of run route-07, commit 432563f. `make
release` (`signoff run signoff/rangeley_eia_eco.toml --release`) on it gave
**SIGNOFF PASS** with 30 checks passed, the ECO's frozen check and the 10 ps
hold goal among them (runs/release-2.1.rst). It keeps release 2.0's LEF, pin
order, outline, clock tree and placement, so a chip floorplan made for
release 2.0 takes it unchanged. doc/integration.rst and the hand-off views,
which `make views` writes from the ECO's database, describe release 2.1.
Release 2.0 (route-05, runs/release-2.0.rst) and route-06's ECO database,
first recorded as release 2.1, are replaced.

### Closed and open

Closed: the specification, interface, integration notes and review table, the
reference model, the RTL (frozen) with its testbench, coverage and mutants in
CI, constraints for the three modes, the flow from synthesis through scan,
clock tree, routing, ECO and GDS, the hold ECO on the routed release database
with its own sign-off configuration, the hand-off views, the scan shift and
four-state simulations, the read-back of the Liberty views, and sign-off:
route-07, one `make signoff` from a clean checkout, gives SIGNOFF PASS for
the rebuilt release database and for the ECO's database, also under the
release bars, with 10.7 ps of hold at FF against the 10 ps margin, and every
check of the project's own passes on the ECO's database.

Open, or known and left as it is:

- The cell count is 75% over the estimate of 50,000 at the smallest
  MATCH_UNITS (runs/synthesis.rst). Nothing was cut to meet it.
- The hold margin rests on one ECO pass. After it, hold at FF is
  +10.7 ps against the 10 ps goal in route-06 and route-07 alike, since
  endpoints that the ECO leaves alone can move by a ps or two when their
  drivers' nets are routed again (runs/hold-eco-01.rst).
- The flow repeats closely but not to the bit: route-04 to route-07 agree
  in every report up to detailed routing, and differ after it (setup at SS
  in gen4 on the release database +9.4 ps in route-05, +11.5 ps in route-06,
  +7.8 ps in route-07; runs/route-07.rst).
- The four-state simulation gives the clock mux flops and select_age, which
  have no reset by design, a known value whenever they would be unknown
  before 32 ns (doc/specification.rst, "Four-state reset simulation").
- The hclk scan chain has 233 flops against about 1,013 in each clk_dp chain,
  since a chain stays in one clock domain.
- The incremental global router failed inside the main flow's repair
  sessions (GRT-0229) and in a swap callback, so the repairs on the global
  route still route every net again. It works in the hold ECO, which opens
  it before its edits on the routed database. The ECO's detailed routing
  still walks the whole design (19 to 28 minutes, 35 GB).
- The worst setup path (+7.5 ps at SS in route-07) is the register read from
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
  within 1.8 ps on route-07's database and within 1.9 ps on route-06's
  (runs/route-07.rst, runs/views-check-02.rst). Each mode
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
| Icarus Verilog | scan shift and four-state reset simulations |
| KLayout | GDS and layout pictures |
| Python 3.11 | the reference model, floorplan and scan scripts |
| ASAP7 platform of OpenROAD-flow-scripts | cells, macros, technology |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the model's tests, the flow through placement with its checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement with timing repair |
| `make final` | clock tree, routing, the flavour swap ECO, the release database, netlist, DEF and GDS |
| `make eco` | the hold ECO on the release database: count, delay cells, incremental routing, netlist, GDS, picture and the slack before and after (build/eco) |
| `make signoff` | everything above from a clean checkout, then the hold ECO, `signoff run` on the release database and on the ECO's, and the project's own checks on the ECO's database |
| `make release` | `signoff run --release` of the ECO's configuration on the database that `make signoff` left: the release bars, where an open item fails too |
| `make signoff-checks` | floorplan check, clock check, scan shift and four-state simulations, hand-off views and their read-back |
| `make views` | LEF, Liberty per mode and corner, netlist, SPEF, SDCs, pin order and timing reports in build/views |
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
route-07, the whole `make signoff` with the ECO, took 3 hours 55 minutes on
15 cores, its first half hour shared with other jobs: the flow 1 hour 55,
the hold ECO 38 minutes, the two sign-offs 28 and 25 minutes, and the
project's checks, with the views' SDF sessions, 28 minutes.
