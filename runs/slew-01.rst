Slew on long nets and setup after the re-route
==============================================

Route-02 left two pins over the 320 ps slew limit at SS in every mode:

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   u_ahb_slave/_490_/B                     0.320000    0.326432   -0.006432 (VIOLATED)
   u_ahb_slave/_502_/B                     0.320000    0.321323   -0.001323 (VIOLATED)

(sign-off's timing/gen4/SS/max_slew.rpt). Both are capture read data nets
(``capture_read_data[13]`` and ``[3]``) from an OR4x1 (SLVT) in
``u_lane[0]`` to an AND2 in ``u_ahb_slave``, 84 um apart. Read from
route-02's final database, the first is routed over 107 um, 83.1 um of it on
M6 and 22.7 um on M5. Sign-off's extraction gives it 27.5 fF and 1,670 ohm.
The flow repairs slew on the global route's estimate with a 20% margin
(ROUTE_SLEW_MARGIN), and the estimate uses the platform's layer values
(setRC.tcl), which give 0.176 fF/um on M6.

Cause
-----

A least-squares fit over the 539 routed two-pin signal nets longer than
30 um in route-02 (per-layer length from the database's wires against the
net's total capacitance and resistance in sign-off's SS SPEF) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire in the fit (um)
     - C, fit / platform (fF/um)
     - R, fit / platform (ohm/um)
   * - M2
     - 769
     - 0.140 / 0.185
     - 29.7 / 46.2
   * - M3
     - 3,015
     - 0.153 / 0.154
     - 34.0 / 36.3
   * - M4
     - 3,276
     - 0.172 / 0.189
     - 20.7 / 20.3
   * - M5
     - 10,566
     - 0.184 / 0.172
     - 19.3 / 19.3
   * - M6
     - 10,328
     - 0.207 / 0.176
     - 12.4 / 11.9
   * - M7
     - 2,614
     - 0.211 / 0.147
     - 13.3 / 12.5

Sign-off reads 7, 18 and 44% more capacitance on M5, M6 and M7 than the
flow's estimate, while the resistances agree within 6% (M2 has too little
wire in the fit to say). Long nets are routed on M5 and M6, so their loads
were read low, which matches route-01's three long single-load nets that
read 32 to 49% lower at global route than routed.

Fix
---

flow/route.tcl sets M5, M6 and M7 to the fitted capacitance before global
routing, keeping the platform's resistance. Placement and the clock tree
keep their estimates, so the stages before routing are unchanged.

The repairs on the global route also keep a setup margin now
(ROUTE_SETUP_MARGIN = 20 ps). Each repair round routes the whole design again
afterwards (the incremental global router fails on this database), and the
re-route moved the worst setup path after repair: to -11.2 ps in route-02
(repaired to +0.06 ps) and to -23.2 ps in the first trial below (repaired to
+0.07 ps). The worst path is the register read from
``u_access_response/access_address`` to each lane's ``response_data``, a
long path through the lane's read mux whose wires change with every route.

Trials
------

Both trials start from route-02's placed database with the ten-stage hclk
delay line (runs/clock-tree-03.rst) and stop at global routing
(``make build/flow/7_1_groute.odb``). Figures are the flow's own, at the slow
and fast corners on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew violations
     - Area (um2)
   * - route-02
     - (reference)
     - -11.2
     - +3.9
     - 0
     - 21,465
   * - groute-t1
     - hclk delay line
     - -23.2
     - +4.0
     - 0
     - 21,413
   * - groute-t2
     - and fitted M5 to M7 capacitance, 20 ps setup margin
     - -9.5
     - +4.0
     - 0
     - 21,442

The fitted capacitance made the first repair find 220 slew violations where
route-02's found 177, and the setup repair 974 endpoints where it found 459.
Routed, route-03 (runs/hold-02.rst) and route-04 (runs/route-04.rst) have no
pin over the slew limit at any corner; route-04's worst is 314.5 ps at SS.
Setup at SS in gen4 was +11.3 ps in route-03 and +12.7 ps in route-04 after
the routed ECO (route-02: +8.4 ps).
