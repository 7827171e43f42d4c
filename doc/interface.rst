.. ============================================================================
.. interface.rst : ports, operations and ordering of the slot
.. ============================================================================

=============================
Bearberry-FEC slot interface
=============================

1. Overview
===========

The slot receives 96-bit decoded operations from the issue stage of its DSP
core and executes them in order on 64 lanes of 8-bit soft values. Results
leave through the vector store port and the status word. One clock ``clk``
drives the whole slot, and the synchronous, active-low ``rst_n`` is its
only reset.

Lane values are two's complement. A hard decision is 1 when the value is
negative. Lanes are numbered 0 to 63, and lane ``i`` occupies bits
``8*i+7 : 8*i`` of every 512-bit word.

2. Ports
========

The top level ``bearberry_fec`` has the ports below. Every output comes
from a register. Every input enters a register, except ``vst_ready``, which
drives the enable of the store output register directly. The reset column
gives each port's behaviour while the slot is in reset (section 2.2).

==============  =====  =====  ===========  ===================================
Port            Dir    Width  In reset     Function
==============  =====  =====  ===========  ===================================
``clk``         in     1                   clock, 850 MHz in operation, 100
                                           MHz in scan shift
``rst_n``       in     1                   synchronous reset, active low
``op_valid``    in     1      ignored      operation valid
``op_data``     in     96     ignored      operation word (section 4)
``op_ready``    out    1      0            the slot accepts an operation
``vld_valid``   in     1      ignored      vector load word valid
``vld_data``    in     512    ignored      vector load word, 64 lanes
``vld_ready``   out    1      0            the slot accepts a load word
``vst_valid``   out    1      0            vector store word valid
``vst_data``    out    512    not defined  vector store word, 64 lanes
``vst_ready``   in     1      ignored      the receiver accepts the store
                                           word
``status``      out    32     0            status register (section 6.2)
``scan_en``     in     1      must be 0    scan shift enable, 0 in operation
``scan_in``     in     8      ignored      scan chain inputs
``scan_out``    out    8      not defined  scan chain outputs
==============  =====  =====  ===========  ===================================

2.1 Handshakes
--------------

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both 1. ``op_ready`` and ``vld_ready`` are register outputs and do not
depend on valid in the same cycle. Each input enters a two-entry skid
buffer, and ``op_ready`` is 1 after an edge when the op skid buffer then
holds fewer than two operations, likewise ``vld_ready`` for the load skid
buffer. A sender may hold valid, drop it or change its data in any cycle in
which no transfer takes place. A load word stays in the skid buffer until
its VLOAD has written it, so VLOADs in a row take two words every three
cycles. A store word taken at edge t frees its place for a VSTORE that
leaves decode at edge t + 1, so VSTOREs in a row send four words every six
cycles while ``vst_ready`` is 1.

``vst_valid`` stays high with ``vst_data`` unchanged until the edge at which
``vst_ready`` is 1, and only a reset withdraws a word (section 2.2). Store
words leave in the order of their operations. ``vst_ready`` may be low for
any number of cycles, and a high ``vst_ready`` while ``vst_valid`` is 0 has
no effect. The slot never issues more vector stores than the output register
and its three-entry skid can hold, so back-pressure stalls the operation
stream and never loses a word.

2.2 Reset
---------

The slot has one clock and one reset, so a reset always acts on the whole
slot, the four partitions included. ``rst_n`` is sampled at every rising
edge of ``clk``, which must run during the reset, and ``scan_en`` must be 0.
Let edge A be the first edge that samples ``rst_n`` low and edge B the
first that samples it high again. ``rst_n`` must be low at three edges or
more (B >= A + 3). The reset is registered once at the top's entry and
twice on its way to each partition's logic, so the partitions are reset two
edges after the top. With a shorter pulse, results of operations accepted
before edge A can reach the top after its own reset has ended, and they can
set the saturation bit.

The edges of a reset are listed in the following table.

==============  ==============================================================
Edge            Event
==============  ==============================================================
A               ``op_ready``, ``vld_ready`` and ``vst_valid`` fall. A transfer
                on edge A still takes place: an operation or load word taken
                there is then discarded, and a store word taken there has
                left the slot.
A + 1 to B      the top's logic is reset. ``status`` reads 0 from edge A + 1.
A + 3 to B + 2  the partitions' logic is reset.
B + 1           ``op_ready`` and ``vld_ready`` rise, and ``status`` reads
                ``0x00000001`` (idle).
B + 2           the first transfer on the op and load ports can take place.
B + 5           the earliest edge at which an operation taken at edge B + 2
                reaches a partition, three edges after the partitions' last
                reset edge.
==============  ==============================================================

No port accepts a transfer while the logic behind it is in reset.
``op_ready`` and ``vld_ready`` are 0 after every edge from A to B, so no
operation or load word is taken from edge A + 1 to edge B + 1, whatever
``op_valid`` and ``vld_valid`` do. ``vst_valid`` is 0 from edge A until a
store word of an operation taken after the reset arrives, and ``vst_ready``
is ignored in that time. Each partition's ``issue_valid`` is 0 at every
edge at which that partition is in reset, and from edge A + 1 on the top
takes no partition result that was formed before the partitions' reset.

A reset has these effects.

* Every operation and load word in the skid buffers, every operation in
  flight, the columns held for write-back and every store word not yet
  taken at the port are discarded, a store word offered at edge A and not
  taken there included.
* The address and entry scoreboards, the open layer, the layer states, the
  store credits, the clean-layer counts and the done flags are cleared, the
  status register reads 0, and the configuration returns to Z = 64, offset
  0 and 32 layers.
* The LLR memory and the check-message memory keep their contents, except
  after a scan shift (section 2.3), and except that operations accepted
  before edge A can still write the LLR memory up to edge A + 1 and the
  check-message memory up to edge A + 3. A program may read a word kept
  through the reset. A word that such an operation could still write holds
  its old or its new value.
* The vector registers and normalization registers of every lane are not
  defined after the reset, because their clock gates are held open
  through it and they load whatever their inputs carry.

After a reset a program starts each codeword with ``init`` set and writes
each vector register before it reads it.

The testbench resets the slot at the start of every case, with ``rst_n``
low for five edges, and presents an operation and a load word in the first
cycle after every reset, so that they are taken at edge B + 2. It checks
that ``op_ready``, ``vld_ready`` and ``vst_valid`` stay 0 and ``status``
reads 0 through the reset, and that both ready outputs are 1 after edge
B + 1. From edge A + 1 to edge B both inputs offer a transfer and
``vst_ready`` is 1.

The runs reset and reset turbo (section 5.6) reset the slot in mid-traffic,
after a quarter to three quarters of the case's operations with the store
port under back-pressure and ``rst_n`` low for 3 to 6 edges, and then play
the whole case again from the first cycle after the reset. At edge A they
offer an operation and a load word where the port is free, and keep
``vst_ready`` at 0.

The case meets in run hazards resets the slot twice, each time once the
operations before it have finished. At edge A of each reset an illegal
operation and a load word are taken. The status checks after both resets,
and a VLOAD and VSTORE after the first, show that they were discarded. The
first reset has ``rst_n`` low for three edges and meets a layer open, the
saturation, sequence error and done0 bits set, a configuration of Z = 40,
offset 3 and one layer, and four store words held at the port, of which the
first is taken at edge A. The second has ``rst_n`` low for four edges and
meets one clean layer counted for codeword 1 and one store word held and
not taken. After the first reset the case uses the configuration before any
CONFIG. After both it reads LLR addresses and check-message entries written
before the reset, and after the second it needs two more clean layers to
set done1.

The case flight in run hazards writes a different value to each of the 64
check-message entries and then resets the slot eight times, each with one
MSTORE alone in flight: ``rst_n`` is first low 1 to 8 edges after the edge
that took the MSTORE, so the resets meet it at every edge from its
acceptance to its entry write, and ``rst_n`` is low for 3 to 6 edges. Each
MSTORE writes the value that its entry holds, which an MLOAD of that entry
has just loaded into the registers, so the entry reads the same whether
the write lands or not. After the last reset the case reads every entry
back through the registers and the store port, so a write at another entry
or of another value, during the reset or after it, shows in a store word.

The reset cases and the runs that meet them are listed in the following
table.

==============================================  ====================================
Case                                            Bench runs
==============================================  ====================================
reset in mid-traffic, operations in flight in   reset, reset turbo
the top and the partitions
``rst_n`` low for exactly three edges           reset turbo, hazards (meets)
operation taken at edge A                       reset, reset turbo, hazards (meets)
load word taken at edge A                       reset, hazards (meets)
store word taken at edge A, store word held     hazards (meets)
at edge A and not taken, store words in the
skid at the reset
layer open and columns held at the reset        reset, hazards (meets)
sticky status bits set at the reset             reset, reset turbo, hazards (meets)
done flag and clean-layer count at the reset    hazards (meets)
configuration after a reset, before any CONFIG  hazards (meets)
LLR and check-message memory kept               hazards (meets, flight)
MSTORE in flight at the reset, from the edge    hazards (flight)
that takes it to its entry write
no transfer from edge A + 1 to edge B + 1, and  every run
no ``issue_valid`` while a partition is in
reset
first transfers at edge B + 2                   every run
==============================================  ====================================

2.3 Scan shift
--------------

While ``scan_en`` is 1 every register of the slot shifts along the eight
chains from ``scan_in`` to ``scan_out``, and the inputs are ignored. The
SRAM chip enables are held low during a shift, but the registers that it
loads can write both memories in the edges after ``scan_en`` falls, so the
contents of both memories are not defined after a shift. The outputs are
not defined from the start of a shift until the reset that must follow it.
A reset with ``scan_en`` at 0 must follow a shift before operations are
sent.

3. Data flow
============

3.1 LLR memory
--------------

The posterior LLR memory has 128 addresses of 512 bits. Even addresses lie
in bank 0 and odd addresses in bank 1. Each bank has one port that performs
one read or one write per cycle.

3.2 Cyclic shifter
------------------

Every read of the LLR memory passes through the cyclic shifter with the
shift ``s`` (0 to 63) of its operation. With lifting size Z, output lane
``i`` is

* ``in[i + s]`` when ``i < Z`` and ``i + s < Z``,
* ``in[(i + s + 64 - Z) mod 64]`` when ``i < Z`` and ``i + s >= Z``,
* 0 when ``i >= Z``.

For ``s < Z`` this is the cyclic rotation ``in[(i + s) mod Z]`` of the
first Z lanes. A shift of ``s >= Z`` is allowed and gives the formula above.

Write-back and vector loads are not shifted. An updated column is therefore
stored in the rotation in which it was read, and the next operation on that
column gives the difference of the two circulant shifts modulo Z.

3.3 Check-message memory
------------------------

Each lane owns 64 check-message entries of 32 bits. An LDPC entry holds

=========  ======  ================================================
Bits       Field   Meaning
=========  ======  ================================================
6:0        min1    smallest ``|Q|`` of the layer, at most 127
13:7       min2    second smallest ``|Q|``, at most 127
17:14      index   column position of min1
27:18      signs   sign of Q at column positions 0 to 9
31:28      spare   written as 0
=========  ======  ================================================

A turbo metric entry holds four 8-bit vector registers, register ``4g`` in
bits 7:0 up to register ``4g+3`` in bits 31:24, for group ``g``.

3.4 Vector registers
--------------------

Each lane has ``VECTOR_REGISTERS`` 8-bit registers (8 in this build) and
one 8-bit normalization register. A register number at or above the count
reads as 0 and writes nothing.

4. Operations
=============

Bits 95:92 of ``op_data`` give the operation code. The fields below sit at
fixed positions for every operation that uses them. Bits that an operation
does not use are ignored, and programs write them as 0.

=========  ========  ==================================================
Bits       Field     Meaning
=========  ========  ==================================================
95:92      opcode    operation code
6:0        address   LLR address, bank = bit 0
13:8       shift     cyclic shift ``s``
21:16      entry     check-message entry
27:24      column    column position within the layer, 0 to 9
28         first     first column of a layer
29         last      last column of a layer
30         init      first iteration, old messages read as 0
31         codeword  codeword slot, 0 or 1
35:32      ra        vector register a (also source or destination)
39:36      rb        vector register b
40         step      first butterfly of a trellis step
42:41      group     register group of a metric entry
70:64      z         lifting size (configuration)
74:72      offset    min-sum offset (configuration)
85:80      layers    layers of one iteration (configuration)
66:64      clear     sticky bits to clear (status clear)
=========  ========  ==================================================

The operation codes are listed in the following table.

======  ============  ====================================================
Code    Name          Effect
======  ============  ====================================================
0       NOP           none
1       CONFIG        sets z, offset and layers
2       CLEAR         clears the status bits selected by clear
3       UPDATE        one column of an LDPC layer
4       VLOAD         LLR[address] = next vector load word
5       VSTORE        vector store word = shifted LLR[address]
6       BUTTERFLY     max-star butterfly on ra and rb
7       RLOAD         register ra = shifted LLR[address]
8       RSTORE        LLR[address] = register ra
9       MSTORE        entry = registers of group g
10      MLOAD         registers of group g = entry
11-15   (illegal)     discarded, sequence error set
======  ============  ====================================================

4.1 CONFIG
----------

Sets Z from z (1 to 64), the min-sum offset and the number of layers in one
iteration of each codeword (1 to 63). A z of 0 or above 64, or layers of 0,
discards the packet and sets the sequence error. A CONFIG packet waits
until every earlier operation has finished, including its write-back and
every vector store read, so Z and the offset never change under an
operation. It is issued 9 cycles after the last earlier operation was
issued or its write-back was taken from the queue, whichever is later. A
CONFIG packet inside an open layer is discarded (section 5.4).

4.2 UPDATE
----------

An LDPC layer is a run of UPDATE operations, one per column. The first has
``first`` set, the last has ``last`` set (both for a layer of one column).
The entry, codeword and init of a layer are those of its first UPDATE, and
the other UPDATEs of the layer ignore these fields. Every UPDATE of a layer
carries a distinct column position from 0 to 9. In each lane ``i < Z``:

1. ``L`` is lane ``i`` of the shifted LLR[address].
2. ``R_old`` is 0 when ``init`` is set, else the message of this column
   from the entry as it stood before the layer (below).
3. ``Q = L - R_old``. Q is kept exactly (10 bits).
4. The running minimum takes ``m = min(|Q|, 127)``: at the first column
   min1 = m, min2 = 127, index = column. Afterwards, if m < min1 then
   min2 = min1, min1 = m, index = column; else if m < min2 then min2 = m.
   The sign bit of the column position is set when Q is negative. Sign
   bits of positions not used in the layer are 0.
5. After the last column the new entry is written, and every column of the
   layer is written back in program order:
   ``L_new = sat8(Q + R_new)``, with ``R_new`` the message of the column
   from the new entry.

The message of column position c from an entry is
``(-1)^(S xor signs[c]) * clip(m)``, where S is the exclusive OR of all ten
sign bits, m is min2 when c equals index and min1 otherwise, and
``clip(m) = min(max(m - offset, 0), 31)``. The limit of 31 keeps a
saturated posterior from being pulled across zero by one message.

Lanes at or above Z read 0, write an entry of 0, raise no flag and are
written back as 0.

R_old comes from the entry as it was read for the first UPDATE, so an
MSTORE to the entry of an open layer does not change the layer's messages,
and the layer's own entry write replaces the stored value when it closes.

4.3 Write-back flags
--------------------

Each written-back column raises, over lanes below Z, a sign change when the
hard decision of ``L_new`` differs from that of ``L``, and a saturation when
``Q + R_new`` lies outside -128 to 127.

4.4 Turbo operations
--------------------

BUTTERFLY reads ``g``, lane ``i`` of the shifted LLR[address], and
computes in each lane below Z, with registers read before the operation::

    n      = step ? r[ra] : norm          (norm = r[ra] when step is set)
    r[ra] <= sat8(maxstar(r[ra] + g, r[rb] - g) - n)
    r[rb] <= sat8(maxstar(r[ra] - g, r[rb] + g) - n)

``maxstar(x, y) = max(x, y) + corr(|x - y|)``, with corr equal to 3 for a
difference of 0, 2 for 1 to 2, 1 for 3 to 6 and 0 above. Intermediate values
are exact. When ra equals rb the second result is kept. Either result outside
-128 to 127 sets the saturation flag, also when it is not written (ra equal
to rb, or a register number at or above the count). Lanes at or above Z keep
their registers and their normalization register.

RLOAD writes lane ``i`` of the shifted LLR[address] into r[ra]. RSTORE
writes r[ra] of every lane below Z into LLR[address], and 0 above. MSTORE
writes registers ``4g`` to ``4g+3`` of each lane below Z into the entry, and
0 in the lanes above. MLOAD loads them from the entry in each lane below Z.
Lanes at or above Z keep their registers.

4.5 Vector loads and stores
---------------------------

VLOAD writes the next word of the vector load port, all 64 lanes as given,
to LLR[address]. It waits for the word. VSTORE sends the shifted
LLR[address], lanes at or above Z as 0, to the vector store port. A
discarded VLOAD takes no load word, and a discarded VSTORE sends none.

5. Ordering
===========

Operations take effect in program order. Each operation leaves the decode
stage as one step, and the slot stalls the whole stream, in order, until the
operation's conditions below hold. No condition depends on later
operations.

5.1 LLR addresses
-----------------

An address is pending from the issue of an UPDATE or RSTORE to it until its
write-back is written. Any operation that reads or writes a pending address
waits, and leaves decode at the edge at which the write-back is written, at
the earliest, so its read or load write follows the write. So a VLOAD to an
address whose update is in flight lands after the write-back, and a VSTORE
returns the updated column.

5.2 LLR bank slots
------------------

Each bank serves at most one access per cycle. A write-back has the
highest priority. A read (UPDATE, VSTORE, BUTTERFLY, RLOAD) or a vector
load write that meets a write-back in its bank waits one cycle. A VLOAD
waits for its load word. A VSTORE waits while four store words are held
between the memory and the port.

5.3 Check-message entries
-------------------------

An entry is pending from the issue of the operation that writes it (the
first UPDATE of a layer, or MSTORE) until the write has taken place. An
UPDATE with ``first`` set and ``init`` clear, and an MLOAD, read the entry
and wait while it is pending. So a metric load right after a metric store
of the same entry returns the stored metrics. In frames counted from the
one in which the writing operation leaves decode, a read of the same entry
waits in the first and second frame after it and returns the written value
from the fourth. The message memory of each lane has one port, and a read
of any entry in the third frame after a write waits one frame, so no write
is delayed or lost, however stores and loads are interleaved.

5.4 Layers
----------

A layer is open from its first UPDATE until its last. These operations
are discarded, with the sequence error set, because they would wait for a
write-back that cannot start before the layer closes:

* CONFIG, CLEAR or RSTORE inside an open layer;
* any operation that would wait on an address or entry made pending by the
  open layer, including a second UPDATE of one address in the layer;
* UPDATE with ``first`` set inside an open layer, and UPDATE with ``first``
  clear outside one;
* UPDATE with a column position above 9, or with a column position already
  used in the open layer;
* an illegal operation code.

An operation that is discarded inside an open layer leaves the layer open.
An MSTORE to the entry of the open layer is not discarded (section 4.2).

The last UPDATE of a layer waits while three earlier layers still wait for
write-back, and while its first write-back would be written more than 13
cycles after its read, which is the case while more than 6 columns of
closed layers are held. Any UPDATE waits while 18 columns are held in the
lanes, which these rules never allow, since at most 6 columns of closed
layers and 10 of the open layer are held. RSTORE waits while any column is
held for write-back.

A discarded operation is not issued: it leaves decode at once, waits on
none of the conditions above, and neither holds idle low nor delays a
CONFIG or CLEAR. This also holds for a CONFIG packet with an invalid field.

5.5 Requests that meet
----------------------

At most one operation leaves decode in a cycle, so two operations never
meet there, and the order of any two is their program order. The table
lists every case where two requests meet on one address or resource, with
its outcome and the bench runs that meet it (section 5.6). A request that
waits is tried again in every cycle, and every later operation waits behind
it. Write-backs go on while the stream waits.

===================  ==================================  ==================================  ==============================
Resource             Requests                            Outcome                             Bench runs
===================  ==================================  ==================================  ==============================
LLR bank             write-back and a read or a vector   the write-back goes first, the      every run
                     load write in the same bank         other waits one cycle
LLR banks            write-back in one bank, read or     both in the same cycle              every run but lanes
                     vector load write in the other
LLR address          read, VLOAD, RSTORE or UPDATE of    waits until the write-back is       read: lanes, hazards; VLOAD:
                     an address with an UPDATE in        written, then reads or overwrites   hazards, backpressure; RSTORE:
                     flight                              the new value                       hazards (meets); UPDATE:
                                                                                             workload, zsweep
LLR address          read, VLOAD, RSTORE or UPDATE of    waits until the write-back is       read: turbo, hazards; VLOAD,
                     an address with an RSTORE in        written, then reads or overwrites   RSTORE, UPDATE: hazards
                     flight                              the new value                       (meets)
LLR address          read or UPDATE after a VLOAD of     no wait, the read returns the       turbo, lanes, hazards
                     the same address                    loaded word
LLR address          VLOAD after a read of the same      no wait, the read returns the old   hazards (meets)
                     address                             value
LLR address          any access to an address made       discarded, sequence error           illegal
                     pending by the open layer
load port            VLOAD with no load word held        waits for the word                  every run but lanes
load port            load words with no VLOAD            held, two at most, then             every run
                                                         ``vld_ready`` is 0
check-message port   entry read three frames after any   the read waits one frame            turbo, hazards, backpressure
                     entry write                                                             zsweep
check-message entry  read one or two frames after a      waits, and from the fourth frame    MLOAD after MSTORE: turbo;
                     write of the same entry             after the write it returns the      MLOAD after a layer: hazards;
                                                         written value                       UPDATE after either: hazards
                                                                                             (meets)
check-message entry  MLOAD of the open layer's entry     discarded, sequence error           illegal
check-message entry  MSTORE to the open layer's entry    written, the layer's messages keep  hazards, backpressure
                                                         the old entry, and the layer's own
                                                         write replaces the stored value
check-message entry  MSTORE after an MLOAD of the same   no wait, the load returns the old   hazards (meets)
                     entry                               value
vector register      operation reading a register that   no wait, the read returns the new   turbo, hazards, which between
                     the operation before it writes      value                               them meet every pair of
                                                                                             BUTTERFLY, RLOAD or MLOAD and
                                                                                             BUTTERFLY, RSTORE or MSTORE
vector register      BUTTERFLY with ra equal to rb       the second result is written, and   hazards (meets)
                                                         both results count for saturation
vector register      register number at or above the     reads 0, writes nothing             hazards (meets)
                     count
layer states         last UPDATE while three finished    the last UPDATE waits               degree10
                     layers wait for write-back
write-back distance  last UPDATE whose first write-back  the last UPDATE waits               workload, degree10, zsweep
                     would land more than 13 cycles
                     after its read
lane column buffer   UPDATE while 18 columns are held    waits; cannot occur, at most 16     no run, counted 0 in every run
                                                         are held
write-back path      RSTORE while columns are held       RSTORE waits until none is held     rails, hazards (meets)
configuration        CONFIG or CLEAR with earlier        waits until 9 frames after the      CONFIG: zsweep, turbo,
                     operations in flight                last issue or write-back pop        hazards; CLEAR: turbo, illegal
configuration        CONFIG while store words wait at    no wait, the words were formed      hazards (meets), reset turbo
                     the store port                      with the earlier Z
store port           VSTORE while four store words are   the VSTORE waits                    every run but lanes
                     not yet taken
store port           ``vst_ready`` low                   the word is held unchanged          backpressure, backpressure
                                                                                             zsweep, reset turbo, hazards
                                                                                             (meets)
op or load port      skid buffer full                    ready is 0, nothing is taken        every run
decode               discarded operation while a wait    leaves decode at once               illegal
                     condition holds
status               read while a sticky bit is set      no effect, the bit stays until      turbo, lanes, hazards (meets),
                                                         CLEAR or reset                      by their status checks
status               a sticky bit set and cleared at     the set wins; cannot occur through  no run, counted 0 in every run
                     one edge                            operations (section 6.2)
done flag            restart and the end of a layer of   the restart acts first, then the    workload, lanes, zsweep, each
                     the same codeword in one            layer counts                        with the flag set
                     write-back
reset                transfer at edge A                  taken, then discarded (section      operation: reset, reset turbo,
                                                         2.2)                                hazards (meets); load word:
                                                                                             reset, hazards (meets); store
                                                                                             word: hazards (meets)
reset                operations and store words in       discarded (section 2.2)             operations: reset, reset
                     flight                                                                  turbo; store words: hazards
                                                                                             (meets)
===================  ==================================  ==================================  ==============================

5.6 Bench runs
--------------

The bench runs named in sections 2.2 and 5.5 are listed in the following
table. A run that plays several cases resets the slot before each one.

===================  ================================================  ===================================
Run                  Plusargs                                          Cases
===================  ================================================  ===================================
workload             ``+test=workload``                                workload
reset                ``+test=reset``                                   small, reset in mid-traffic
degree10             ``+test=degree10``                                degree10
rails                ``+test=rails``                                   rails
turbo                ``+test=turbo``                                   turbo
backpressure         ``+test=backpressure +seed=1``                    hazards, with store back-pressure
                                                                       and gaps at the input ports
lanes                ``+test=lanes``                                   written by the bench
zsweep               ``+test=zsweep``                                  zsweep
hazards              ``+test=hazards +case=hazards,meets,flight``      hazards, meets, then flight
illegal              ``+test=illegal``                                 illegal
backpressure zsweep  ``+test=backpressure +seed=3 +case=zsweep``       zsweep, as backpressure
reset turbo          ``+test=reset +seed=3 +case=turbo``, with         turbo, reset in mid-traffic
                     ``+verilator+rand+reset+2 +verilator+seed+3``
===================  ================================================  ===================================

``make bench-conflicts`` builds the bench with a counter bound to each case
of the tables in sections 2.2 and 5.5, runs every bench run, and fails when
no run meets a case that can occur or a run meets one that cannot. Every
run named in those tables is one that it counts for the case, except in the
row of a status read while a sticky bit is set, which rests on the status
checks of the cases named there.

6. Registers
============

The software-visible state of the slot is listed in the following table.
Only the status register can be read at a port. The others are seen
through the results of the operations that use them.

========================  ================  ==================  ====================================
State                     Size              After reset         Written by
========================  ================  ==================  ====================================
configuration z           7 bits            64                  CONFIG (section 4.1)
configuration offset      3 bits            0                   CONFIG
configuration layers      6 bits            32                  CONFIG
status                    32 bits           0                   every edge (section 6.2)
clean-layer count         6 bits per        0                   write-back of a layer's last column
                          codeword
open layer                entry, codeword,  closed              first and last UPDATE of a layer
                          init, columns
                          used
vector registers          8 x 8 bits per    not defined         BUTTERFLY, RLOAD, MLOAD
                          lane
normalization register    8 bits per lane   not defined         BUTTERFLY with ``step`` set
LLR memory                128 x 512 bits    kept (section 2.2)  VLOAD, write-back of UPDATE, RSTORE
check-message memory      64 x 32 bits per  kept (section 2.2)  last UPDATE of a layer, MSTORE
                          lane
========================  ================  ==================  ====================================

6.1 Configuration
-----------------

The configuration holds Z, the min-sum offset and the number of layers of
one iteration. It changes only when a CONFIG packet leaves decode, which is
never while an earlier operation is in flight (section 4.1). Lane ``i`` is
below Z when ``i < z``.

6.2 Status
----------

``status`` is a register, written at every edge. Reading it has no effect.
Its bits are listed in the following table. The edges at which an
operation's effect first shows are given in section 7.

=======  ===============  ======================================  ==================================
Bits     Name             Set                                     Cleared
=======  ===============  ======================================  ==================================
0        idle             every cycle, see below                  every cycle
1        saturation       a written-back column or a butterfly    CLEAR with clear bit 0
                          result saturated in a lane below Z
2        sequence_error   an operation was discarded              CLEAR with clear bit 1
3        done0            codeword 0 terminated early             the restart of codeword 0
4        done1            codeword 1 terminated early             the restart of codeword 1
15:5     (reserved)       never                                   always 0
20:16    turnaround       largest last-read to first-write        CLEAR with clear bit 2
                          distance so far, in cycles, 31 at most
31:21    (reserved)       never                                   always 0
=======  ===============  ======================================  ==================================

Idle reads 1 when no operation waits in the op skid buffer or is taken at
that edge, no operation was issued and no write-back pop left decode in
the 8 edges before, no column is held for write-back and every store word
was taken at the port at an earlier edge. Load words waiting in the load
skid buffer do not matter. Idle therefore rises 9 edges after the last
issue or pop at the earliest, and a store word taken at edge t lets it
read 1 after edge t + 1 at the earliest.

Bits 1, 2 and 20:16 are sticky. A bit that is set stays set until a CLEAR
that selects it or a reset, and a further event leaves it set. When a set
and a clear of one bit fall on the same edge the set wins. This cannot
happen through operations, because CLEAR, like CONFIG, waits until every
earlier operation has finished, so it leaves decode no earlier than one
edge after the last of their flags is recorded, and every later operation
records its flags at a later edge. CLEAR therefore clears exactly what the
operations before it recorded. It is discarded inside an open layer. A
discarded CLEAR clears nothing and sets sequence_error.

An UPDATE with ``first`` and ``init`` set restarts its codeword: it clears
the done flag and the clean-layer count of the codeword. The restart takes
effect in write-back order, when the layer's last column is written back
and before that layer is counted, so layers of the previous codeword that
are still waiting for write-back are counted before it. CONFIG and CLEAR
leave the done flags and the counts unchanged.

A layer is clean when, over lanes below Z, no written-back column changed
a hard decision and the exclusive OR of the hard decisions of its
written-back columns is 0 in every lane. Each codeword counts consecutive
clean layers in write-back order, and its done flag is set when the count is
at least the configured number of layers. An unclean layer restarts the
count. The count stops at 63. The done flag stays set until the restart
above or a reset.

6.3 Lane registers and memories
-------------------------------

The vector registers, the normalization register and both memories are
described in section 3. None of them is reset (section 2.2). An operation
reads the registers of its lane as the operations before it in program
order left them, with no wait. Reads of the memories follow sections 5.1
to 5.3.

7. Latency
==========

An operation, or a write-back pop, leaves decode at edge -1, and the edge
after it is its read edge, edge 0. The fixed latencies from the read edge
are listed in the following table.

=================================  ===========================================
Event                              Edge
=================================  ===========================================
LLR read, vector load write        0
message entry read                 2
vector store word at the port      3
register or message entry update   4 or 5
write-back of a column (earliest)  7
turnaround in ``status``           6 of the write-back pop
saturation and done in ``status``  7 of the write-back pop or the butterfly
sequence error in ``status``       -1 of the discarded operation
=================================  ===========================================

A column's write-back is written 7 cycles after the read edge of the
layer's last column when no earlier column waits, and one cycle later for
each column that does.
