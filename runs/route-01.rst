First full pass to GDS
======================

Run route-01 is ``make signoff`` in a fresh clone of commit 9e510de, the frozen
RTL of d5a2fdb with the flow through GDS. It ran from synthesis to detailed
routing in one go (05:29 to 07:00). The ECO stage then failed twice on the
routed database, and each time the clone took the fixed script (commits
c7ab450 and 8c8d0a8) and ``make signoff`` went on from the ECO stage, which
are the only stages that ran again. Every figure here comes from this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 86,838 cells, 18,627 um2
     - 3 min
   * - floorplan to placement
     - 53.0% at floorplan (53.6% with taps), setup met on estimates
     - 9 min
   * - clock tree and repair
     - 4,267 hold buffers, setup met, 61% of the core
     - 6 min
   * - global routing and repair
     - no overflow (19.5% of resources), setup -46.1 ps, hold +3.4 ps
     - 10 min
   * - detailed routing
     - 0 violations after 6 iterations, 529,520 um of wire, 951,779 vias,
       35 GB peak at 8 threads
     - 63 min
   * - ECO (flavour swaps)
     - setup -53.4 to +5.5 ps at SS with 124 swaps, hold +0.3 ps at FF, on the
       flow's extraction
     - 6 min
   * - final and GDS
     - 21,641 um2 of cells
     - 4 min

Wire length by layer (um): M2 117,847, M3 181,231, M4 103,779, M5 63,259,
M6 45,396, M7 18,005.

ECO failures
------------

The first ECO ran the resizer's flavour swaps on the routed database. Its
swap callback crashed in the global router (signal 11 in addDirtyNet), since
no global routing had run in that session. With incremental global routing
opened first, the swaps went through, but the router then dropped the wires of
every net on a swapped cell, and the sign-off run that followed found 340 open
nets (lvs opens and parasitics on every corner). That run was stopped. The
ECO now finds the swaps in one session and makes them with odb alone in
flow/eco_apply.py, which checks that every multi-pin net keeps its wires.

Sign-off
--------

``signoff run signoff/rangeley_eia.toml`` on this database gave SIGNOFF FAIL
with 22 checks passed (route-01-excerpt.txt has the verdict lines). Setup is
met in every mode and corner, at +6.6 ps in gen4 at SS on the reset fan-out
into the injector. Routing has no violation, DRC and LVS pass, and so do
equivalence, crossings, power, parasitics and every constraint check. The
failed checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold -1.3 ps at FF (2 endpoints), -81.0 ps in shift (55 to 69)
     - no hold ECO on the routed database; scan_in paths never repaired
   * - electrical
     - 50 pins over the 320 ps slew limit at SS; 16 scan_in ports unbuffered
     - no repair after routing; buffer_ports runs before stitching
   * - clocks
     - 55 clock pins over 60 ps at TT, worst 90.9 ps
     - one long leaf net behind the capture write clock gate
   * - ir
     - VDD 3.10%, VSS 4.00% at 157.3 mW
     - drop at the capture banks
   * - rtl
     - 1,096 of 15,221 registers differ
     - 896 RTL registers unmatched by name; not yet explained
   * - gatesim
     - 3 reset runs fail on both netlists
     - the bench took a never-written table entry as 0; with the entry read
       first, ``signoff run --only gatesim`` passed 24 of 24 runs on both
       netlists of this database
   * - record
     - no runs/signoff.csv
     - a second run with ``--record`` wrote it

The project's own checks in the same ``make signoff``: the floorplan check,
scan shift through all 16 chains of the final netlist and the four-state
simulation of both netlists pass, and the hand-off views were all written.
The clock check fails on skew (118.6 ps at SS) and insertion (380.9 ps in
gen4, 457.5 ps in shift), with the table in route-01-excerpt.txt. The first
sign-off run, on the database with the 340 open nets, also failed structure
(three unread AHB-Lite inputs not listed) and crossings (the lanes' done
register not named); both are listed in the configuration now and passed here.
