Interface
=========

Surigao-RSS takes frames from four 100GbE MAC lanes, writes each frame as a
record into one of 32 host queues, and sends the queues' segments to the DMA
engine on a 512-bit AXI4-Stream. This chapter gives everything that is seen at
the ports and registers. Timing of the ports is given in the constraints
chapter of the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 1062.5 MHz
   * - ``rx_clk``
     - in
     -
     - MAC clock, 805.66 MHz, shared by the four lanes
   * - ``hclk``
     - in
     -
     - register port clock, 250 MHz
   * - ``scan_clk``
     - in
     -
     - test clock, 100 MHz, test modes only
   * - ``core_rst_n``, ``rx_rst_n``, ``hresetn``
     - in
     - async
     - active-low resets of the core, rx and hclk domains
   * - ``mac_time[47:0]``
     - in
     - rx_clk
     - low 48 bits of the MAC complex's time counter, one step per rx cycle
   * - ``macN_valid``
     - in
     - rx_clk
     - lane N (0 to 3) carries a beat
   * - ``macN_first``
     - in
     - rx_clk
     - the beat is the first of a frame
   * - ``macN_data[127:0]``
     - in
     - rx_clk
     - frame bytes, byte 0 of the beat in bits 7:0
   * - ``macN_side[63:0]``
     - in
     - rx_clk
     - sideband word, see `Lane beats`_
   * - ``m_axis_tdata[511:0]``
     - out
     - core_clk
     - segment data, four 16-byte words per beat
   * - ``m_axis_tkeep[63:0]``
     - out
     - core_clk
     - byte enables, whole 16-byte words
   * - ``m_axis_tlast``
     - out
     - core_clk
     - last beat of a segment
   * - ``m_axis_tvalid``
     - out
     - core_clk
     - beat valid
   * - ``m_axis_tdest[4:0]``
     - out
     - core_clk
     - queue of the segment
   * - ``m_axis_tready``
     - in
     - core_clk
     - DMA engine accepts the beat
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - scan_clk
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - 1 in both test modes, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - scan chains, each within one clock domain

Lane beats
----------

A lane delivers at most one beat per rx cycle and has no back-pressure. The
first beat of a frame has ``macN_first`` set and carries the frame's 64-bit
arrival timestamp in ``macN_side``. Every later beat carries these sideband
fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - end of frame
   * - 5:1
     - bytes valid in the beat, 1 to 16, read only with end of frame
   * - 15:8
     - MAC error flags; any bit set marks the frame as errored
   * - 63:16
     - ignored

The MAC strips the FCS, so a frame has at least 60 bytes (four beats) and its
first beat is never its last. At least one idle cycle follows every end beat.
A frame's beats may be separated by idle cycles.
A first beat that arrives before the end of the frame in progress ends that
frame at its last beat with the MAC error status. A frame's first beat arrives
no later than 16 rx cycles after the time in its timestamp, and timestamps of
one lane never decrease.

Hash and queue
--------------

The lane front parses Ethernet with up to two VLAN tags (type 0x8100 or
0x88A8), IPv4 with options and IPv6 without extension headers. It builds a
tuple from the two endpoints of the packet:

* IPv4 or IPv6 with TCP (6) or UDP (17), not a fragment: addresses and ports.
* Other IPv4 or IPv6 packets, and IPv4 fragments (MF set or a non-zero
  offset): addresses only.
* Anything else, or a frame that ends before its tuple: no tuple, hash 0.

A header whose version field does not match its EtherType, or an IPv4 header
shorter than five words, gives no tuple.

The endpoints are put in a fixed order, the endpoint with the lower address
first and, for equal addresses, the one with the lower port. The tuple is the
byte string of the first address, the second address, and then, for a
four-tuple, the first port and the second port, all in network byte order. So
both directions of a flow give the same hash for any key.

The hash is the Toeplitz hash of the tuple with the 40-byte key ``K``. Bit
``i`` of the tuple (bit 7 of byte 0 is bit 0) adds, by exclusive or, the 32
key bits ``i`` to ``i+31`` (bit 7 of ``K[0]`` is key bit 0), most significant
first. The key's reset value is the key of the Microsoft RSS verification
suite (``KEY0`` to ``KEY9`` below). With a tuple already in the fixed order
the result equals the published RSS hash of the same tuple.

The record's queue is the indirection table entry at ``hash[9:0]``.

Admission and truncation
------------------------

Each lane buffer holds 128 beats. A frame is admitted at its first beat only
if at least two buffer entries are free and the lane has room for its
descriptor (see below), otherwise the whole frame is refused and counted in
``REFUSED``. An admitted frame that finds no free entry for a later beat is
truncated there: the record carries the bytes stored so far and status bit
``TRUNCATED_FULL``. A frame longer than 1,536 bytes is truncated to 1,536
bytes with status bit ``TRUNCATED_LONG``. Truncated frames are counted in
``TRUNCATED``. Frames of a lane that is disabled, in reset or flushing are
not admitted and are not counted. Admission, refusal and truncation take
effect in the rx cycle in which the beat concerned reaches the lane buffer,
two rx cycles after it is on the lane's inputs. A beat that reaches the
buffer after the lane has stopped admitting is not written, and no admission,
refusal or truncation is counted for it.

A released frame's entries become free in pairs as its writer reads them out
of the buffer (the first four with the first read, and all entries of a frame
of at most four once the writer takes it), and a discarded frame's entries at
once. The lane front counts a pair as free at most 8.8 rx cycles after the
read that frees it, plus 1.5 rx cycles for each pair freed before it and not
yet crossed, because the read pointer crosses one pair every two core cycles.

A frame's descriptor is written into the lane buffer after the frame has
ended and its hash is known, in an rx cycle in which no first beat is stored.
A frame of two beats or more brings such a cycle itself. A frame cut at its
first beat (a one-beat frame) brings none, and its second entry is taken in
the cycle of the next first beat, which makes the lane's later frames visible
to the ordering one rx cycle later until the lane stores no beat for a cycle.
A first beat is therefore also refused when

* eight admitted frames of the lane are still waiting for their descriptors,
  or
* it comes behind a one-beat frame while the lane's count of one-beat frames
  stands at seven. The count goes up by one for each one-beat frame with an
  admitted frame behind it, and down by one, but not below zero, for each rx
  cycle in which the lane stores no beat.

The rules for the lane inputs above set no bound on runs of one-beat frames,
and each frame of a run holds a descriptor with no cycle to write it, so
these limits stand as a rule for the MAC. A lane refuses no frame for them
while

* a run of one-beat frames has at most two frames, or at most seven when at
  least 16 idle rx cycles come before it, and
* between two runs the lane has at least as many idle rx cycles as the first
  run had frames.

Frames of two beats or more do not reach these limits in any order, as
derived in the lane front section of the specification.

The descriptor of a truncated frame is taken at the truncation point. Its hash
covers a tuple only if the tuple was complete before that point. MAC error
flags on the beat that finds no free entry and on later beats are not
reported. A frame cut at 1,536 bytes carries ``TRUNCATED_LONG`` and never
``TRUNCATED_FULL``, and ``MAC_ERROR`` reports flags on its beats up to the
cut.

Order of release
----------------

Records are released one at a time in the order of their timestamps across
all four lanes, with ties going to the lower lane. Timestamps are compared in
their low 48 bits, modulo 2\ :sup:`48`, so frames that are buffered together
must lie within 2\ :sup:`47` rx cycles of each other. A lane whose buffer is
empty holds back the other lanes only until its watermark, ``mac_time``
minus 32 cycles, passes their head frames. Words of a queue are reserved in
release order. No record is released to a queue while an earlier record of
that queue, from any lane, is still being written. The words of a queue are
therefore written in the order reserved.

When a head's timestamp equals the watermark of an empty lane, the head is
released only if its own lane is the lower of the two, as for ties between
heads. A lane that is disabled, in reset or flushing holds back no
other lane. Frames dropped by the flush that follows a core reset are not
counted, because the counters of the core domain are cleared by that reset.

So within each queue, records appear in the order of their timestamps.
Records released after ``mac_time`` was set back follow every earlier record
of their queue, and the order of timestamps starts again with them. Across
queues, the order of segments on the stream is the order in which they close.

A lane joins ordering at the end of its buffer's flush handshake, after a
reset or an enable. A joining lane discards each head frame whose 64-bit
timestamp is not later than that of the last record released by any lane,
counting it in ``DISCARDED``, until its first frame that is later. From then
on the lane is ordered as usual. The last released timestamp is cleared to 0
by a core reset, and in every core cycle in which no lane is in ordering and
no record is released. A frame is therefore discarded at a rejoin only while
another lane stays in ordering and the frame's timestamp is not later than
the last release. Lanes that join after ``mac_time`` was set back deliver
their frames, even while a record of another lane still waits for the host.
``mac_time`` advances by one per rx cycle, and may jump, forward or back,
only while every lane is disabled.

Records
-------

A record is a 16-byte header word followed by the frame's bytes in
``ceil(length / 16)`` data words. Bytes of the last data word past the
length are undefined.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - arrival timestamp, all 64 bits
   * - 95:64
     - hash
   * - 111:96
     - length in bytes, after truncation
   * - 116:112
     - queue
   * - 117
     - 0
   * - 119:118
     - lane
   * - 127:120
     - status

.. list-table:: Status bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``MAC_ERROR``
     - a MAC error flag was set on any beat, or the frame was cut by a new
       first beat
   * - 1
     - ``TRUNCATED_LONG``
     - the frame was longer than 1,536 bytes
   * - 2
     - ``TRUNCATED_FULL``
     - the lane buffer was full during the frame
   * - 3
     - ``IPV4``
     - the tuple is from an IPv4 header
   * - 4
     - ``IPV6``
     - the tuple is from an IPv6 header
   * - 5
     - ``L4``
     - the tuple holds TCP or UDP ports
   * - 6
     - ``FRAGMENT``
     - the IPv4 packet is a fragment
   * - 7
     - 0
     -

Segments and the stream
-----------------------

Queue ``q`` owns segments ``2q`` and ``2q+1`` of 32 words (512 bytes) each.
Its records are written word after word into one segment and then the other,
and a record runs on from one segment into the next. A segment is entered
only after its previous contents have been sent, so a record waits at a
segment boundary while the host holds ``m_axis_tready`` low, and a record
longer than both segments is written intact as they are sent.

A segment closes when its last word is written, or when the flush timeout
expires. The timeout counts ``TIMEOUT`` core cycles from the reservation of
the segment's first word, and closes the segment once no record is being
written to the queue. The queue's next record then starts at word 0 of its
other segment. A segment whose last word is written in the cycle in which its
timeout expires counts as closed on fill. ``TIMEOUT`` is taken when the first
word is reserved, so a new value applies to segments opened after it reaches
the core domain, and a segment opened while ``TIMEOUT`` is 0 closes only when
it is full.

Closed segments are sent in the order in which they closed. A segment of
``n`` words is sent as ``ceil(n / 4)`` beats with ``m_axis_tdest`` set to the
queue and ``m_axis_tlast`` on the last beat. Beat ``k`` carries segment words
``4k`` to ``4k+3``, word ``4k+j`` in ``m_axis_tdata[128j+127:128j]``.
``m_axis_tkeep`` is all ones except in the last beat of a segment closed by
timeout, where it covers the written words only. The stream follows the
AXI4-Stream rules: ``m_axis_tvalid`` and the beat stay unchanged until
``m_axis_tready`` is seen high.

The host rebuilds each queue's record stream by joining the words of its
segments in the order received.

Registers
---------

The register port is an AHB-Lite slave with 32-bit registers. Only word
accesses (``hsize`` 2) are supported. Other sizes get an ERROR response, as
do table accesses while the core domain is in reset or before the table is
filled (``STATUS`` bit 18). A write that gets an ERROR response has no effect.
Reads of unused addresses and of unused register bits return 0, and writes
to them are ignored. A word write to a read-only register gets OKAY and has
no effect. Transfers to the table take wait states while the core
domain performs them, and a counter read while a snapshot is being taken
waits until the snapshot is complete.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x53525301
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bits 3:0 enable lanes 0 to 3
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bits 3:0 lane N in ordering, bits 11:8 lane N flushing, bit 16 core
       domain in reset, bit 17 rx domain in reset, bit 18 table ready. A bit
       lags the state that it reports by at most three ``hclk`` cycles, and
       bits 3:0 by at most four, through the two-stage synchronizers.
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 0x400
     - bits 19:0 flush timeout in core cycles, 0 for none
   * - 0x010
     - ``SNAPSHOT``
     - RW
     - 0
     - write 1 to bit 0 to copy every counter; bit 0 reads 1 until the copy
       is complete
   * - 0x020 + 16N
     - ``ADMITTED``\ N
     - RO
     - 0
     - frames admitted on lane N
   * - 0x024 + 16N
     - ``REFUSED``\ N
     - RO
     - 0
     - frames refused on lane N
   * - 0x028 + 16N
     - ``TRUNCATED``\ N
     - RO
     - 0
     - frames truncated on lane N
   * - 0x02C + 16N
     - ``RELEASED``\ N
     - RO
     - 0
     - records released from lane N
   * - 0x060 + 4N
     - ``DISCARDED``\ N
     - RO
     - 0
     - frames of lane N dropped by a flush or as not later than the last
       release
   * - 0x070
     - ``SEGMENTS``
     - RO
     - 0
     - segments sent
   * - 0x074
     - ``TIMEOUTS``
     - RO
     - 0
     - segments closed by the timeout
   * - 0x080 + 4i
     - ``KEY``\ i
     - RW
     - see below
     - hash key bytes ``K[4i]`` to ``K[4i+3]``, ``K[4i]`` in bits 31:24
   * - 0x400 + 4i
     - ``TABLE``\ i
     - RW
     - see below
     - indirection entries ``4i`` to ``4i+3``, entry ``4i+k`` in bits
       ``8k+4:8k``, other bits read 0

The key resets to 6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb ae7b30b4
77cb2da3 8030f20c 6a42b73b beac01fa (``KEY0`` to ``KEY9``). Counters are 32
bits wide and wrap. They are read from the copy that ``SNAPSHOT`` made.
``ADMITTED``, ``REFUSED`` and ``TRUNCATED`` are kept in the rx domain and
cleared by an rx reset. ``RELEASED``, ``DISCARDED``, ``SEGMENTS`` and
``TIMEOUTS`` are kept in the core domain and cleared by a core reset. The
copies read 0 after a reset of hclk alone, until the next snapshot.
Key writes take effect for frames whose first beat arrives after the write
has crossed into the rx domain, so the key should be changed only while every
lane is disabled.

After a core reset the core domain fills the indirection table with entry
``e`` set to ``e mod 32`` (the reset pattern in the table), sets ``STATUS``
bit 18 when done, and releases nothing before that.

Resets and lane enable
----------------------

Each domain's reset is synchronized in its own domain and takes effect two
cycles of that domain's clock after the pin changes, so a reset pin must stay
low for at least two cycles of its clock, with the clock running. A reset
ends when the synchronized reset is released, two cycles after the pin rises.
No port accepts a transfer before its domain's reset has ended. At power-up
the three reset pins must be low together for at least two cycles of the
slowest clock, so that the handshakes between the domains start cleared.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rx_rst_n``
     - The lane fronts stop admitting and discard beats up to the next first
       beat. Each lane buffer runs its flush: records already released are
       finished, every other buffered frame is dropped and counted in
       ``DISCARDED``, and both sides clear their pointers in a four-phase
       handshake. The lanes then join ordering again. Records in the
       segments are kept and sent.
   * - ``core_rst_n``
     - Queue pointers, segments, the output stage and the core counters are
       cleared; a segment being sent ends without ``m_axis_tlast``, which is
       why the DMA engine shares this reset. Each lane buffer's rx side sees
       the reset and drops its frames. The table is filled again.
   * - ``hresetn``
     - Every register returns to its reset value. ``CONTROL`` is 0, so every
       lane is disabled and flushed, and the key and timeout return to their
       reset values in the other domains. The indirection table and the
       counters of the other domains keep their contents.

Disabling a lane runs the same flush and handshake as a reset of its buffer,
with the dropped frames counted. The lane front then discards beats until the
next first beat after the lane is enabled again and its handshake is done.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - head frames with equal timestamps
     - the lower lane is released first
   * - two releases in one cycle
     - not possible, at most one release per core cycle
   * - a release and the timeout to the same queue in one cycle
     - the release reserves its words, and the timeout closes the segment
       after that record is written
   * - a record that reaches a segment not yet sent
     - the writer waits at the boundary
   * - a flush read and a writer on one bank
     - the flush read in its second cycle wins, else one writer in
       round-robin order, else the flush read in its first cycle
   * - a table lookup and a table register access
     - the lookup goes first; the register access takes the next free cycle
   * - a table write and a lookup of an entry in the same word
     - order free: the lookup sees the old or the new entry
   * - a counter event and a snapshot
     - order free: the event is in this snapshot or the next
   * - a lane disable and a frame in progress
     - the frame is dropped, and counted in ``DISCARDED`` if it was admitted
   * - a register write and the same register's crossing into a fast domain
     - the fast domain takes the new value within 16 of its cycles
