s01: first whole sign-off
=========================

The first whole run of the sign-off command on the routed layout passed 25
checks and failed four:

.. code-block:: text

   FAIL  structure    fail loop: 1 combinational loops not listed ...: (_29001_, hold9283, hold9284, hold9285 and 3 more)
                      fail undriven: 11 undriven nets and pins ...: port_buffer_cfg_req.A, port_buffer_rst_cfg_n.A, ...
                      fail drivers: 12 nets with drivers that can fight ...: cfg_ack, cfg_req, rst_cfg_n, rst_core_n, ...
   FAIL  equiv        fail outputs: 1 of 603 outputs differ from the synthesised netlist: cfg_ack
   FAIL  rtl          fail outputs: 1 of 603 outputs differ from the RTL: cfg_ack
   ERROR record       runs/signoff.csv has no row for esc: run once with --record, and commit it
   figures: setup_slack_ns=0.070929 hold_slack_ns=0.005601 power_mw=68.687 cell_area_um2=6734.6

Slack passed in both modes at SS, TT and FF (42 items), with the shift-mode
inputs given the tester's 45% point as their minimum delay. Before that
change the shift-mode hold failed by 90 ps at the lane capture flops, whose
data carry the delay cells matched to the short lane trees. A zero minimum
input delay there has no meaning, since no functional data is captured in
shift mode.

The three logic failures had one cause, described in s02. The record error
only says that no figures were recorded yet.
