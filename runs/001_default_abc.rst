.. ---------------------------------------------------------------------------
.. 001_default_abc.rst  --  first placement of the full design
.. ---------------------------------------------------------------------------

=========================================
Run 001: first placement, default mapping
=========================================

The full design (CAL_STAGES = 4, both channels, six macros) was taken
through detailed placement with Yosys's default ABC script at a delay
target of 10.9 ns. The core came out at 2403.04 x 1602.08 um for 46%
utilization, and placement legalized cleanly. Setup at the slow corner
failed by 4.16 ns on 670 endpoints.

::

   Timing at ss_100C_1v60 (setup, func)
     worst negative slack (ns)                -4.160
     total negative slack (ns)             -1559.000
     failing endpoints                           670

The failures were in the update engine (new weights and the parameter
sums), the 64-bit read-modify-write adder of the accumulation unit
(u_accum.wdata_4, the worst), the cubic product of the correction
pipeline and the Farrow unit. Unit-level synthesis showed the cause.
ABC's default script maps for area under the delay target and rebuilt
every parallel-prefix adder as a ripple chain of majority gates. The
48-bit update adder alone came out at 13.4 ns, against 4.5 ns with a
script built on delay-driven mapping (``map -D``, then ``buffer``,
``upsize`` and ``dnsize``).

The synthesis script now uses that mapping script. Run 002 records the
result.

=================  ===========  ===========
Figure             Run 001      Run 002
=================  ===========  ===========
synthesized cells  44,537       56,653
placed cells       46,846       57,571
cell area (um2)    361,100      374,707
WNS (ns)           -4.160       +0.199
=================  ===========  ===========
