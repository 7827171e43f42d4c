.. ============================================================================
.. partition_interface.rst : top to partition interface and pipeline timing
.. ============================================================================

===============================
Partition interface and timing
===============================

1. Ports of fec_partition
=========================

Every port of ``fec_partition`` is registered on both sides of the
boundary, so each crossing is a wire-only cycle. The four copies receive
the same operation in the same cycle and differ only in their lane
enables.

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
``clk``            in     1      clock
``rst_n``          in     1      synchronous reset, active low, from a top
                                 register, registered again at entry
``issue_valid``    in     1      an operation or a write-back pop
``issue_control``  in     48     operation control (table below)
``issue_data``     in     128    16 lanes of shifted LLR or operand
``result_valid``   out    1      result_data holds a written-back column
                                 or an RSTORE register
``result_data``    out    128    16 lanes of result
``result_flags``   out    4      0 sign change, 1 saturation, 3:2 zero
``scan_en``        in     1      scan shift enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
=================  =====  =====  ==========================================

The fields of ``issue_control`` are listed in the following table.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
2:0      kind         0 none, 1 update, 2 butterfly, 3 rload, 4 rstore,
                      5 mstore, 6 mload
8:3      entry        check-message entry
12:9     column       column position
13       first        first column of a layer
14       last         last column of a layer
15       init         old messages read as 0
16       msg_read     read the entry at edge 2 (update with first and not
                      init, or mload)
20:17    ra           vector register a
24:21    rb           vector register b
25       step         first butterfly of a trellis step
27:26    group        register group of a metric entry
28       pop          write back the oldest held column
31:29    offset       min-sum offset
47:32    lane_enable  lanes of this partition below Z
=======  ===========  =====================================================

2. Timing
=========

Edges are counted from the read edge of the operation at the top (edge 0,
the LLR SRAM read). ``issue_control`` leaves its top register at edge 0,
two cycles ahead of ``issue_data``, which leaves the shifter's output
register at edge 2.

=====  ===========  =======================================================
Edge   Level        Work registered at this edge
=====  ===========  =======================================================
-1     top          decode, scoreboards, slot checks (issue decision)
0      top          LLR SRAM read, issue_control register
1      top          bank select, first three rotator levels
1      partition    issue_control input register
2      partition    message SRAM read (address from the edge-1 register)
2      top          last three rotator levels, Z mask, issue_data register
3      partition    issue_data input register, R_old (or entry) register
4      partition    Q, running minimum and Q buffer push, register writes
                    of butterfly, rload and mload, mstore data register
5      partition    message SRAM write (last update of a layer, mstore),
                    pop or rstore result output register
6      top          result input register, syndrome accumulation
7      top          LLR SRAM write of the result
=====  ===========  =======================================================

A pop in the same cycle as a layer's last update writes back that layer's
first column when no earlier column is held: its output register at edge 5
reads the finished state and Q buffer entry registered at edge 4. The
turnaround is then 7 cycles.

3. Rules that the intake keeps
==============================

The partition has no stall. The intake plans every resource from the
fixed timing above:

* message SRAM: a read at edge 2 of frame f meets a write at edge 5 of frame
  f - 3, so an operation with ``msg_read`` is not issued three frames after
  an operation that writes an entry;
* message entries: a read at frame f sees a write of frame w only when
  f >= w + 4;
* state sets: each lane holds one accumulating and three finished layers;
  the last update of a layer is not issued while three finished layers
  still hold columns after this frame's pop;
* Q buffer: at most 18 columns are held; a pop takes the oldest column of
  a closed layer, and pops go every frame while one is available;
* rstore: issued only when no column is held, so it never meets a pop.

4. Behaviour at the result ports
================================

``result_flags`` is registered at edge 5 of every frame, together with
``result_valid``. Bit 0 and bit 1 report the pop of that frame. Bit 1 is
also set when a butterfly of that frame produced a result outside -128 to
127 in an enabled lane, and in that frame ``result_valid`` is 0 unless the
frame also pops. Both butterfly results count, including a result that is
not kept because ra equals rb or the register does not exist.

``result_data`` is loaded only by a pop or an rstore and holds its value
while ``result_valid`` is 0. Disabled lanes give 0.

A pop takes ``lane_enable`` from the last update before it, and the offset
of its messages from the updates of its layer, so a frame that only pops
needs neither field. Every other kind takes them from its own frame.

The first update of a layer holds its old entry, or 0 when ``msg_read`` is
0, for the later updates of the layer, which use it whatever their
``msg_read``. ``init`` acts on each frame.
