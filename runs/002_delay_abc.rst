.. ---------------------------------------------------------------------------
.. 002_delay_abc.rst  --  placement with delay-driven mapping
.. ---------------------------------------------------------------------------

=============================================
Run 002: placement with delay-driven mapping
=============================================

With the delay-driven ABC script the full design meets setup at the slow
corner after detailed placement, with scan flops, clock gates, the aging
derate, OCV and the setup uncertainty in, against ideal clocks. The core
is 2415.46 x 1610.24 um at 46.20% utilization (cells after scan
replacement, taps and macros over the core). The macro rows sit as
planned, and every west and east port register lies within 23.1 um of
its pin.

::

   Timing at ss_100C_1v60 (setup, func)
     worst negative slack (ns)                 0.000
     worst slack (ns)                          0.199
     failing endpoints                             0
     slew violations                               0

The worst path of each class, from ``scripts/path_classes.tcl`` on the
detailed placement, is listed below.

=====================================  ==========  ======================================
Class                                  Slack (ns)  Worst endpoint
=====================================  ==========  ======================================
SRAM read data to its flop             5.276       u_chan_q.u_capture.port1_read_q[20]
48-bit update loop                     1.624       u_chan_i.u_update.gradient[47]
64-bit read-modify-write               1.514       u_chan_i.u_accum.wdata_4[58]
correction multipliers                 2.399       u_chan_q.u_correct.stage4_partial[26]
Farrow multiplier                      0.640       u_chan_i.u_farrow.phi_held[125]
update engine                          1.396       u_chan_i.u_update.step_right[5]
APB crossing (bound 13.333 ns)         11.849      u_bridge.u_ack_sync.sync_first
west inputs                            6.722       u_chan_i.u_capture_ctl.ref_valid_q
east outputs                           5.758       out_q_data[5]
overall                                0.199       u_chan_q.u_regs.update_time[31]
=====================================  ==========  ======================================

The worst path overall is the 32-bit increment that loads UPDATE_TIME.

Cell counts are given below. None of the three stage counts comes near
the planned 37,000 cells, so CAL_STAGES stays at 4 and the planned size is
corrected in the specification instead (section 10).

==========  =================  ===============
CAL_STAGES  Synthesized cells  Placed cells
==========  =================  ===============
3           54,881             not placed
4           56,653             57,571
5           58,250             not placed
==========  =================  ===============

Per channel at CAL_STAGES = 4, placement counts 26,683 cells in each of
u_chan_i and u_chan_q, 943 at the top level and 3,262 buffers added by
the flow. Hold, the clock tree and routing were not run in this record.
