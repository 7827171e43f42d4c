.. ============================================================================
.. top_place_scan_enable.rst : scan-enable chain in the first placement
.. ============================================================================

==========================================
Top level, scan-enable chain in placement
==========================================

1. Failure
==========

The flow times the functional SDC with ``scan_en`` free, so that its
network and the shift paths are repaired. The first placement of the top
(``make top-place``, provisional partition abstract) met the functional
mode but missed badly with ``scan_en`` free::

    worst slack max -1778.1
    tns max -3564995.5
    worst slack max 61.2        (scan_en held at 0)

The worst path ran from ``scan_en`` through 33 buffers to an SE pin, most
of them ``load_slew`` BUFx16f cells in series::

    470.0  470.0 ^ input external delay
     52.0  523.2 ^ input4634/Y (BUFx2_ASAP7_75t_L)
     72.3  595.5 ^ load_slew1482/Y (BUFx16f_ASAP7_75t_R)
    ...
     95.5 2858.1 ^ fanout5563/Y (BUFx2_ASAP7_75t_L)
      3.2 2861.3 ^ _39509_/SE (SDFHx1_ASAP7_75t_L)

2. Cause and fix
================

``scan_en`` drives about 6,400 SE pins across the die. The ASAP7 Liberty
has no fanout limit, so the repairs inside timing-driven global placement
fixed its slew by stringing buffers along the net instead of building a
tree. A fanout bound of 24, set before global placement, makes them build
a tree. The tree then missed by 274 ps with BUFx2 fanout buffers, which
``repair_timing -setup`` after legalization upsized.

The runs are compared in the following table, with ideal clocks and
placement parasitics at the slow corner.

====================================  =================  ==============  ==================
Run                                   WNS, scan_en free  TNS (ps)        WNS, scan_en at 0
====================================  =================  ==============  ==================
no fanout bound                       -1778.1            -3,564,995.5    61.2
fanout bound 24                       -273.7             -64,507.2       178.7
fanout bound 24, setup repair         145.8              0.0             145.8
same, plan outline, final script      139.7              0.0             139.7
same, placed partition abstract       73.9               0.0             134.3
====================================  =================  ==============  ==================

The last two rows are the final placement script, with the far partitions'
boundary registers held under their pins (run record "Top level, trial
placement and congestion"). The last row uses the partition's own abstract
and timing views, written from its placed database, whose paths into and
out of the partition set the flow view's worst slack.

3. Not checked
==============

Hold is not judged before the clock tree. All but the last row rest on a
provisional abstract of 178.08 x 65.34 um, so their paths into and out of
the partitions are estimates. The last row's partition views come from a
placed, not routed, partition, so they are estimates too.
