=======================================================
PW1: power and IR drop over the workload's steady state
=======================================================

The IR-drop target of ``doc/spec.rst`` (Power) is set at the peak workload,
2160p30 with every output rebuilding a 16-packet island in each horizontal
blank and every audio FIFO streaming. Sign-off took its power from the whole
``workload`` run of the bench. PW1 averages it over the steady state of that
run alone. Both runs below read the K1 layout (``build/flow/finish.def`` of
17:27, unchanged from the first run to the last) and its parasitics:

.. code-block:: sh

   signoff run signoff/vychegda_rpt.toml --only bench,power,ir --out build/signoff_power_before -j 3
   signoff run signoff/vychegda_rpt.toml --only bench,power,ir --out build/signoff_power -j 4

The first ran on the bench and configuration of commit d7edb71, and repeats
the power and IR figures of run Z2. The second ran on the changed bench and
``[power]`` section.

Cause
=====

The workload run lasted 336.6 us. Reset and the 215 register writes of the
output set-up took the first 52.5 us. From 213.8 us the drain sent no new
input islands or audio, and the counters were read. The window logic below, run in the
simulator on the old frame of 8 active lines, found the peak load only from
108.1 to 166.8 us, which is 4 lines and 17% of the run. The rest of the run
pulled the average down.

Fix
===

``tb/vychegda_rpt_tb.sv`` watches the island checkers during the workload's
traffic. Steady state begins once every output has closed a horizontal blank
with the blank's capacity of packets (16 at 2160p30) and has sent an audio
packet from its FIFO. The window starts at the next blank start on all
outputs and ends at the last blank start before the drain, so it holds whole
lines. The run prints both instants and fails if the window holds no whole
line::

   FIGURE power_window_start_ns 108120
   FIGURE power_window_end_ns 284102

Four lines are too few for an average, so the workload's frame now has 16
active lines instead of 8, and its traffic runs for 19 lines, one frame, as
before. The window holds 12 lines and no vertical blank. The kept buffers
now overflow more often (``KEPT_DROP_COUNT`` 11 on every output in
Verilator, against 2), which the bench's counter check follows. ``[power]`` of
``signoff/vychegda_rpt.toml`` names the two figures as ``from_ns`` and
``to_ns``, and ``signoff validate`` accepts the file. Every other check and
figure of the bench is unchanged, and all 11 runs pass in Verilator (bench
group) and in the simulator. ``signoff run signoff/vychegda_rpt.toml --only
design,coverage,mutants,gatesim --out build/signoff_power_checks -j 4`` on
the changed bench passed: coverage as before (99.351% of lines, 99.205% of
branches), 30 of 30 and 19 of 20 mutants caught, and 22 of 22 netlist runs.
A copy of the bench that asks for one packet more than the capacity fails
as it should::

   ERROR: workload: fewer than two horizontal blanks at the peak load
   workload: peak load from -1.0 to -1.0 ns, 0.0 lines
   BENCH FAIL

Result
======

::

   PASS  power        4 of 4 items passed, 506 s
           note: activity is counted from 108120 to 284102 ns of the run's 453895
     total     124.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 760 s
     drop/VDD  0.5165 % (at most 1.6), 6.2 mV at g_out[2].u_editor.u_out.align[152]$_DFF_PP0_ (1631.44, 885.039)
     drop/VSS  0.55142 % (at most 1.6), 6.62 mV at clkbuf_leaf_196_clk (1659.72, 835.003)

==================================  ==================  ==================
figure                              whole run (before)  window (PW1)
==================================  ==================  ==================
time averaged                       336,575 ns          175,982 ns
power                               110.1 mW            124.4 mW
internal, switching                 92.0, 18.1 mW       103.4, 21.0 mW
sequential                          64.6 mW             76.4 mW
combinational                       5.7 mW              8.0 mW
clock                               21.5 mW             21.6 mW
macros                              18.2 mW             18.5 mW
IR drop, VDD                        0.449%, 5.38 mV     0.517%, 6.20 mV
IR drop, VSS                        0.479%, 5.75 mV     0.551%, 6.62 mV
worst drop at 1.25 times the power  0.60%               0.69%
==================================  ==================  ==================

The steady state draws 13% more than the whole run, and less than the
specification's estimate of 150 to 250 mW. The limit at the
workload's own power is 1.6%, and the worst rail holds 0.551%. The last
row scales the measured drop by 1.25 against the specified 2%.

=====================================  ==========  ==========
run time                               before      PW1
=====================================  ==========  ==========
workload, simulated                    336.6 us    453.9 us
workload, Verilator on the RTL         2.2 s       3.0 s
all 11 bench runs, Verilator           29.7 s      34.3 s
workload on the final netlist          37.8 s      58.5 s
power check                            465 s       506 s
IR check                               685 s       760 s
=====================================  ==========  ==========

Other jobs shared the machine, so the times are upper bounds. The 11 bench
runs together stay under the 40 s that ``design.json`` gives them.

Not checked
===========

``runs/signoff.csv`` still holds the whole-run power of Z2 (110.084 mW), so
the record check of the next whole run will find power 13% off until it is
recorded again. The activity comes from a run without cell delays, so
glitch power is left out. The window has no vertical blank, which in
2160p30 takes 90 of 2,250 lines.
