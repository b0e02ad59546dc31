Hold ECO, count and first trial: hold-eco-01
============================================

The block's hold margin is 10 ps in every mode and corner (doc/specification.rst,
"Hold margin"). Release 2.0 meets hold by 4.8 ps at FF, so we counted the
short endpoints on its database and tried the ECO that eco/ now holds on a
copy of it. The database is route-05's final.odb, the output of a clean ``make
signoff`` of commit e406026, whose flow equals this commit's. Every count
session loads one mode and one corner, reads the flow's extraction of that
database (the same rules as sign-off's, and the same SPEF apart from its
header), and reports every hold endpoint under 15 ps (eco/count.tcl). Its worst
slacks equal sign-off's for route-05 to 0.1 ps in all nine sessions.

Count
-----

.. list-table:: Hold endpoints of route-05 by class
   :header-rows: 1

   * - Mode and corner
     - Worst (ps)
     - Under 10 ps: scan into SI
     - functional
     - port
     - Under 12 ps
   * - gen4 FF
     - 4.8
     - 35
     - 23
     - 0
     - 144
   * - gen4 TT
     - 11.9
     - 0
     - 0
     - 0
     - 1
   * - gen4 SS
     - 27.3
     - 0
     - 0
     - 0
     - 0
   * - gen3 FF, TT, SS
     - 4.8, 11.9, 27.3
     - 35
     - 23
     - 0
     - 144, 1, 0
   * - shift FF
     - 4.8
     - 35
     - 23
     - 0
     - 145
   * - shift TT
     - 10.7
     - 0
     - 0
     - 0
     - 2
   * - shift SS
     - 13.3
     - 0
     - 0
     - 0
     - 0

The same 58 endpoints are under 10 ps in all three modes, all at FF, and 145
endpoints in all are under 12 ps in some mode and corner. No port path is
among them. Of the 58, the scan paths end on SI pins behind a BUFx2 hold
buffer that earlier repair added (23) or straight behind the previous flop's
QN (12). The functional ones are the lane control's snapshot registers (12), each fed
by an INVx1 from its counter, and SRAM inputs (wd_in, addr_in and wen_in of
pattern tables and capture banks, 11).
Every one of the 145 has at least 443 ps of setup slack in gen4 at SS, so
room in time is no concern.

Flavour swaps
-------------

Every one of the 145 worst hold paths has an LVT or SLVT cell on it, so we
tried swaps first, in a scratch session at FF in gen4. Taking all 251 such
cells to RVT lifted 142 of the endpoints to 12 ps, by 2 to 13 ps each. The
swapped cells are mostly the launching scan flops, though, and an RVT flop
needs more hold time at its own SI pin: the worst endpoint of the session
became snapshot[0]'s SI at 9.6 ps, which had been at 12.0 ps. The same flops
launch functional paths in gen4, so each swap would also need its own setup
check at SS. The ECO therefore uses one delay cell for each endpoint and
swaps nothing. One HB1xp67 in RVT adds about 12 ps at FF (and about 30 ps at
SS), more than the largest shortfall of 7.2 ps.

Placement and routing
---------------------

eco/hold.tcl puts an HB1xp67_ASAP7_75t_R on the endpoint's own pin with
insert_buffer, removes the fill cells within 2 um along the row and one row
above and below each new cell (2,214 of them), locks every other cell,
legalizes the new ones with detailed_placement and fills the holes again
under the prefix ``FILLER_ECO_``. All 145 cells were placed with no failure, 109 within
1 um of their endpoint. The two farthest (19.1 and 16.1 um) feed wdata_in
pins of a capture bank, whose pins lie inside the macro's halo.

The router was opened with ``global_route -start_incremental`` before the
edits, the wires of each touched net were destroyed (the 145 nets that lost
a load and the 145 new ones), and ``global_route -end_incremental`` and
``detailed_route`` routed them. The incremental global router did not crash.
We looked at the two earlier crashes first. GRT-0229 (an edge usage of 65535)
came in route.tcl, where the repairs ran inside a session that had routed the
whole design globally. The signal 11 in addDirtyNet came from the resizer's
swap callback in a session that had never opened incremental routing. Neither
situation arises here. ``signoff help closing`` ties GRT-0183 to a clock
net's non-default rule, so the trial took the rules off the ten clock root
nets around the routing. A second session then kept the rules, and its
incremental global route also ended without a message. The committed script
therefore leaves the rules alone.

Detailed routing took 19 minutes at 8 threads and 35.7 GB at its peak, since
the router still walks the whole design in its first iterations. Violations
went from 250 after the first iteration to 0 after the fourth, and DRT-1231
did not appear. Wire length grew from 516,950 to 517,242 um and vias from
944,214 to 945,210.

Sign-off of the trial
---------------------

``signoff run signoff/rangeley_eia_eco.toml`` on the trial's database passed
every check but two. frozen failed only because its except list named cells
that sign-off never counts: placement compares the start's cells alone and
leaves out physical-only cells, so the except list was dropped. A
``--only frozen`` run then passed, with 145 cells added and none removed,
resized or moved, and 298 nets rerouted (the 290 touched nets and 8
neighbours that the router moved). record failed because runs/signoff.csv
had no rows for rangeley_eia_eco yet. A run with ``--record`` wrote them.

.. list-table:: Worst slack before and after, sign-off on route-05 and on the trial (ps)
   :header-rows: 1

   * - Mode
     - Hold FF
     - Hold TT
     - Hold SS
     - Setup SS
   * - gen4
     - 4.8 → 11.0
     - 11.9 → 19.4
     - 27.3 → 32.1
     - 9.4 → 9.9
   * - gen3
     - 4.8 → 11.0
     - 11.9 → 19.4
     - 27.3 → 32.1
     - 258.4 → 258.4
   * - shift
     - 4.8 → 11.0
     - 10.7 → 14.9
     - 13.3 → 13.9
     - 563.6 → 563.7

The ECO's own timing of its database read the same worst slacks as sign-off.
The new worst hold endpoint at FF is a capture bank's wdata_in[10] (11.0 ps),
which the ECO did not touch. It read 12.6 ps before, and its driver's input
net lost a scan load to a delay cell and became faster. Such second-order
moves are why the ECO aims 2 ps above the margin. Slew, the clock figures and
IR drop were unchanged (skew 53.5 ps, drop 2.84%).

Not run here
------------

The trial ran on route-05's database only. The project's own checks (clock
check, scan shift, four-state simulations, views) did not run on it.
