Hold in shift after the gen4 repairs on the global route
========================================================

Run route-03 takes the flow of commit 612a46d (hclk delay line, sign-off's
upper-layer capacitance and a 20 ps setup margin on the global route) from
route-02's placed database through detailed routing, the routed ECO and the
final database, restarting at the clock tree (``make final`` after
``make build/flow/6_1_tree.odb``; the stages before the tree are those of
route-02, whose inputs did not change). Detailed routing ended with 0
violations in 40.5 minutes at a 33.5 GB peak.

The routed ECO works on the flow's own extraction of the routed database
(the same settings as sign-off's). Its check session in gen4 at SS read
+11.3 ps of setup, +21.3 ps of hold and no pin over the slew limit, after 3
flavour swaps. Every hold session at SS and TT found no endpoint under 2 ps.
At FF it left five (build/flow/8_eco_hold_short.txt and the session logs):

.. code-block:: text

   eco: hold in shift at FF left at -11.4 ps on u_access_response/access_write_data[20]$_DFF_P_/D from u_access_request/held_write_data[20]$_DFF_P_/QN
   eco: hold in shift at FF left at -1.3 ps on u_lane[1]/u_control.u_capture_write.delayed_word[1][38]$_DFF_P_/SI from u_lane[1]/u_datapath.u_injector.item_value[2][15]$_DFFE_PP_/QN
   eco: hold in shift at FF left at 0.1 ps on u_access_response/access_write_data[13]$_DFF_P_/D from u_access_request/held_write_data[13]$_DFF_P_/QN
   eco: hold in shift at FF left at 1.0 ps on u_access_response/held_read_data[18]$_DFF_P_/SI from u_lane[2]/response_data[1]$_SDFF_PN0_/QN
   eco: hold in shift at FF left at 1.1 ps on u_access_response/held_read_data[19]$_DFF_P_/SI from u_lane[2]/response_data[23]$_SDFF_PN0_/QN

The two ``ahb_hrdata`` and register misses of route-02 are gone: no output
and no path from the hclk tree is under 2 ps at any corner except the
``access_write_data`` pair above.

Cause
-----

The worst path is one flop to one inverter to the next flop's D, from the
hclk tree to the clk_dp tree. Its clock paths read the same on the shift
hold stage's placement estimates and routed (launch 152.4 against 153.8 ps,
capture 199.3 against 201.5 ps at FF), but its data path did not:

.. code-block:: text

                                          placement estimate   routed (FF)
   held_write_data[20] QN load                16.6 fF          5.1 fF
   held_write_data[20] CLK to QN              62.1 ps          42.0 ps
   slack                                      +13.4 ps         -11.4 ps

The shift hold stage saw 13.4 ps and left the path alone. The repairs on the
global route then split the flop's output net, and they time gen4 only,
where a path between the two trees is a crossing with no hold check, so they
did not see what the split cost in shift. The scan path into
``delayed_word[1][38]`` had 20.6 ps at FF on placement estimates; the
global-route repairs in gen4 (with scan_en free) repair such paths to 10 ps,
and the re-route that follows them left the flow's worst hold at 4.0 ps.

Fix
---

A new stage, flow/route_shift.tcl, follows the gen4 repairs on the global
route (flow/route.tcl, which now writes 7_0_groute.odb without fill). It
routes the same placement globally, repairs hold in shift on the global
route's parasitics with ROUTE_SHIFT_HOLD_MARGIN = 15 ps, places and routes
the new buffers, fills and writes 7_1_groute.odb for detailed routing. Later
stages change no net of these paths but by the ECO's flavour swaps. The
results are those of run route-04 (runs/route-04.rst).
