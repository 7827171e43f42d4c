.. ============================================================================
.. top_synthesis_1.rst : first synthesis of the top level
.. ============================================================================

===========================
Top level, first synthesis
===========================

1. Run
======

The top level was synthesized at the slow corner with ``make top-synth``
(``flow/top/synth.tcl``), on the RTL of commit ca610f8. ``fec_partition``
is a black box of its ports. Flops are mapped to DFFHQNx1 with DFFHQx4
barred, and the floorplan step swaps every one of them for SDFHx1. The
clock gates are the ICGx1 cells of ``fec_clock_gate``. The run took 47 s.

2. Result
=========

The counts below come from ``build/top_flow/reports/synth_stat.txt``::

    23884 9.86E+03 cells
     6288 1.83E+03   DFFHQNx1_ASAP7_75t_L
       24    6.299   ICGx1_ASAP7_75t_R
    Chip area for module '\bearberry_fec': 9860.866820

The plan's estimate is set against the count in the following table.

=============================================  =======  ========
Figure                                         Count    Estimate
=============================================  =======  ========
cells, macros included                         23,884
standard cells                                 23,876
standard cells less buffers and ties           21,495   17,000
flops                                          6,288    6,200
clock gates                                    24
cell area without macros (um2, before scan)    3,791
=============================================  =======  ========

The count is 26% over the 17,000 estimate, within the size check's 1.5
times. Of the standard cells 2,380 are buffers and 3,497 inverters, most of
the latter on the QN outputs of the flops. Threshold flavours are 28.6% LVT,
59.6% RVT and 11.8% SLVT, under the 32% SLVT limit.
