# Rangeley-EIA

Rangeley-EIA is the link error injector and analyzer of a Thunderbolt 5 /
USB4 v2 protocol tester ASIC. It carries four lane streams from the SerDes row
through 11b/7T decode, Reed-Solomon check, pattern-driven error injection,
parity regeneration and encode, back to the SerDes row 11 cycles later. A
trigger and capture section records every lane in SRAM, which the fabric reads
over AHB-Lite. It is one flat ASAP7 block with 20 SRAM macros, built for
1,125 MHz in the SS corner in three modes (gen4, gen3, shift) on one layout.

![routed layout](runs/final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
table is [doc/design_review.rst](doc/design_review.rst). The RTL is frozen at
commit d5a2fdb.

## Status

The design is routed to GDS but not signed off. The figures below come from
run route-01, `make signoff` in a fresh clone of commit 9e510de that took the
ECO fixes of c7ab450 and 8c8d0a8 at its ECO stage (runs/route-01.rst). Its
verdict was SIGNOFF FAIL, with 22 checks passed and gatesim, rtl, ir, slack,
clocks, electrical and record failed. The bench then stopped assuming that a
never-written pattern-table entry reads 0, and gatesim passed on both
netlists of the same run, and a second run with `--record` wrote
runs/signoff.csv. Every other miss stands in signoff/pending with its figure. Only a SIGNOFF PASS of `signoff run signoff/rangeley_eia.toml`
signs the design off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slowest lane throughput, Gen 4 workload | at least 40 Gb/s | 49.494 Gb/s | bench test=workload |
| Receive pin to transmit pin latency | at most 12 cycles | 11 cycles in every traffic run | bench, all runs |
| Bench runs on the RTL | all pass | 12 of 12 | route-01 bench |
| Bench runs on the netlists | all pass | 12 of 12 on each from four starts, after the bench fix | `signoff run --only gatesim` on route-01 |
| Coverage | 90% of lines and branches | 99.2% and 99.6% | route-01 coverage |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | route-01 mutants |
| Cells | about 50,000 (MATCH_UNITS 2 to 6) | 86,838 synthesized, 98,333 placed | route-01 |
| Setup at SS, all modes | no negative slack | +6.6 ps (gen4), +258.8 ps (gen3), +560.8 ps (shift) | route-01 slack |
| Hold at FF and in shift | no negative slack | -1.3 ps (gen4, gen3), -81.0 ps (shift) | route-01 slack |
| Utilization | 53% at RTL freeze | 53.0% (53.6% with taps) at floorplan, 61.1% routed | route-01 |
| clk_dp insertion at SS | under 350 ps | 380.9 ps (gen4), 383.5 ps (gen3), 457.5 ps (shift) | make clock-check on route-01 |
| clk_dp skew | 80 ps | 118.6 ps at SS, 80.8 ps at FF | make clock-check on route-01 |
| gen4 against gen3 at PHY registers | within 20 ps | 2.6 ps at SS | make clock-check on route-01 |
| SLVT share | at most 32% | 14.5% | make clock-check on route-01 |
| Port registers about their mean | signoff's bound | 41.6 ps, passed | route-01 clocks |
| Static IR drop | 3% per rail | VDD 3.10%, VSS 4.00% at 157.3 mW | route-01 ir |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed | route-01 |
| Scan shift through every chain | all chains | 16 of 16 on the final netlist | make scan-sim on route-01 |
| Control outputs known after reset | none unknown | all 8 in 4 starts, synthesized and final netlists | make xsim on route-01 |

Closed: the specification, interface and review table, the reference model,
the RTL (frozen) with its testbench, coverage and mutants in CI, constraints
for the three modes, the flow from synthesis through scan, clock tree,
routing, ECO and GDS, the hand-off views, and the scan shift and four-state
simulations. Placement, size, structure, equivalence, crossings, macros, grid,
routing, DRC, LVS, parasitics, power, corners, sdc, constrained and exceptions
pass in sign-off.

Open (signoff/pending has each with its figure):

- Hold: 2 endpoints at FF miss by 1.3 ps in gen4 and gen3, and 55 to 69 scan
  paths from scan_in miss by up to 81 ps in shift, which the flow does not
  repair yet.
- The clock tree misses skew and insertion. Its late tail is one long leaf
  net behind the capture write clock gate, which also breaks the clock slew
  limit at TT (90.9 ps against 60). In shift mode scan_clk crosses the die
  from the north edge without a trunk of its own.
- 50 signal pins exceed the slew limit at SS by up to 25 ps, and the 16
  scan_in ports have no port buffer.
- Static IR drop is 3.10% on VDD and 4.00% on VSS at the workload's power.
- The rtl check finds 1,096 registers that differ from the RTL, in the
  fan-out of 896 RTL registers that it cannot match by name. The cause is not
  known yet.
- The cell count is 74% over the estimate of 50,000 at the smallest
  MATCH_UNITS (runs/synthesis.rst). Nothing was cut to meet it.
- The four-state simulation gives the clock mux flops and select_age, which
  have no reset by design, a known value whenever they would be unknown
  before 32 ns (doc/specification.rst, "Four-state reset simulation").
- The hclk scan chain has 233 flops against about 1,015 in each clk_dp chain,
  since a chain stays in one clock domain.
- CI now runs coverage too and takes longer than its aim of 20 minutes.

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
| `make signoff-checks` | floorplan check, clock check, scan shift and four-state simulations, hand-off views |
| `make views` | LEF, Liberty per mode and corner, netlist, SPEF, SDCs, pin order and timing reports in build/views |
| `make clock-check` | clk_dp skew, insertion, PHY register match and SLVT share in every mode and corner |
| `make scan-sim`, `make xsim` | scan shift and four-state reset simulations; `make sim-bad-inputs` shows that both fail on broken netlists |
| `make ir-estimate` | static IR drop of the placed design, and the chip grid's feed points |

`build/` holds every result and is never committed. The whole of `make
signoff` took about two and a half hours at 4 threads (8 for detailed
routing) and 35 GB of memory at its peak.
