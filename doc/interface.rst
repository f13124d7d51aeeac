Coronet-PUA interface
=====================

This document specifies what you see at the ports of ``coronet_pua``: the
packets it takes, the token format, the program units and map records it
sends, and what happens when requests meet on one address or resource. The
reference model (``model/coronet_model.py``) follows these rules exactly,
and the testbench compares every unit word and every map record with it.
It describes release 2.0, at both speed grades. The section Release 2.0 at
the ports gives, port group by port group, what changes cycle by cycle
from release 1.1.

Ports
-----

========== ===== ====== ========== ==============================================
Port       Dir   Width  Clock      Function
========== ===== ====== ========== ==============================================
clk_core   in    1                 Core clock, 1.000 ns (1 GHz grade) or 1.111 ns
                                     (900 MHz grade)
rst_core_n in    1                 Asynchronous reset, active low
clk_unit   in    1                 Unit clock, 1.876 ns (533 MHz), asynchronous
rst_unit_n in    1                 Asynchronous reset, active low
sec_valid  in    1      clk_core   Word valid
sec_ready  out   1      clk_core   Word taken when ``sec_valid`` and ``sec_ready``
sec_data   in    32     clk_core   Four sector bytes, or a configuration word
sec_last   in    1      clk_core   Last word of a data packet
sec_cfg    in    1      clk_core   Configuration word
sec_lba    in    40     clk_core   Logical block address, with the first word
map_valid  out   1      clk_core   One-cycle pulse for each map record
map_data   out   96     clk_core   Map record
unit_valid out   1      clk_unit   Unit word valid
unit_ready in    1      clk_unit   Word taken when ``unit_valid`` and ``unit_ready``
unit_data  out   64     clk_unit   Unit word
unit_last  out   1      clk_unit   Last word of a program unit
unit_abort out   1      clk_unit   With ``unit_last``: the unit was cut by a reset
scan_en    in    1                 Scan shift enable, and test enable of every clock gate
scan_mode  in    1                 Takes the reset pins around the reset synchronizers
scan_in    in    16                Scan chain inputs
scan_out   out   16                Scan chain outputs
========== ===== ====== ========== ==============================================

Byte ``4w+i`` of a sector is ``sec_data[8i+7:8i]`` of word ``w``. The
map engine takes every record, so the map port has no ready. ``sec_ready``
and ``map_valid`` come from registers, and ``unit_valid`` from the output
register of the unit port, each gated by its domain's reset (see Resets).
The port budgets are the same at both grades: the ``sec_`` inputs and
``sec_ready`` 500 ps outside the block, the ``map_`` outputs 445 ps, and the
``unit_`` ports 940 ps of the unit clock. A unit word on offer keeps
``unit_data``, ``unit_last`` and ``unit_abort`` until it is taken, and only
a reset withdraws it. The source may lower ``sec_valid`` or change its word
until the word is taken.

Packets
-------

The ``sec_`` port carries two kinds of packet. A word that starts a packet
with ``sec_cfg`` high is a configuration word, which is a packet of its own.
``sec_last`` is ignored on a configuration word.
A word that starts a packet with ``sec_cfg`` low starts a data packet (one
sector), and its ``sec_lba`` is captured.

A data packet is exactly 1,024 words, counted by the block. ``sec_last``
must be high on word 1,023 and low on every other word. A sector that breaks
this rule is marked bad: it is compressed and packed like any other, but no
map record is sent for it. From release 1.1 on, ``sec_cfg`` must be low on
every word of a data packet. The block still does not look at it inside a
sector that it counts in step, but it does while it hunts for a packet start
(see Resynchronization).

Configuration word
~~~~~~~~~~~~~~~~~~

========= ============== ======= ==================================================
Bits      Field          Reset   Meaning
========= ============== ======= ==================================================
0         enable         1       Compression on. Off sends every byte as a literal
3:1       depth          WAYS    Ways tried for each position (0 is taken as 1,
                                 values above WAYS as WAYS)
7:4       cw_size        8       Codeword payload in 512-byte steps (0 or above 8
                                 is taken as 8, so 4 KiB)
11:8      cw_count       12      Codewords per program unit (0 or above 12 is
                                 taken as 12)
12        flush          0       Pad the open unit and send it
31:13     reserved               Ignored
========= ============== ======= ==================================================

A configuration word takes effect with the first word of the next sector.
Each sector carries its own copy of the settings (its descriptor) down the
pipeline, so a configuration word between two sectors changes nothing of
the earlier sector's tail. A flush, or a change of ``cw_size`` or
``cw_count`` as taken (after the limits in the table), makes the block
insert a flush marker behind everything it has taken. The marker travels down the pipeline like a sector word and reaches
the packer without a following sector. A geometry change therefore always
starts a new unit.

Resynchronization
~~~~~~~~~~~~~~~~~

The block finds a packet start again after the source has slipped. A
source that has lost its place but still frames its own packets puts
``sec_last`` at the same word index, other than 1,023, in every sector that
the block counts, and leaves word 1,023 low. A single flag error does not
repeat. The block therefore watches the first early ``sec_last`` of each
sector and hunts for a packet start only when that pattern repeats.

For every sector the block records the word index of its first early
``sec_last``, the first word with ``sec_last`` high among words 0 to 1,022.
The index is kept for the next sector only when the sector also has
``sec_last`` low on word 1,023. Any other sector leaves no recorded index.
The block enters the hunt with the beat of word 1,023 of a sector when all
three of these hold:

* ``sec_last`` is low on word 1,023,
* the sector has an early ``sec_last``, and
* the sector counted just before it left a recorded index, and the first
  early ``sec_last`` came at that word index.

The sector is still a bad sector. It is packed without a record, and so are
the sectors counted before it. Words dropped in the hunt belong to no
sector, so the recorded index that the next sector is compared with is that
of the sector which started the hunt.

In the hunt the block takes words from the port at the normal rate and
drops them. If the packer stalls while word 1,023 waits for its beat,
``sec_ready`` falls as in step until the stall ends. A dropped word reaches no hash, bank, lane, history RAM,
encoder or packer, and no unit byte or record comes of it. The hunt ends
on the first word taken that has either flag high:

* A word with ``sec_cfg`` high is a configuration word, whatever its
  ``sec_last``. It is applied exactly as between sectors in step (including
  a flush or a geometry change), and the hunt ends. The next word with
  ``sec_cfg`` low starts a data packet.
* A word with ``sec_cfg`` low and ``sec_last`` high is dropped, and the hunt
  ends. The next word starts a packet.

A reset on either pin ends the hunt and clears the recorded index.

A source that slips loses the sectors up to the end of the hunt. For
example, a source that drops the last 500 words of sector B and then sends
C, D and E whole gives these block sectors: B's 524 words with C's first
500 (first early ``sec_last`` at word 523, bad), then C's last 524 words
with D's first 500 (again at word 523, so the hunt starts). The hunt drops
D's last 524 words and ends on D's word 1,023, so E is the first sector in
step again. B, C and D are lost, and E's record is the first to leave.

A hunt starts only on two sectors in a row that both lack ``sec_last`` on
word 1,023 and both have their first early ``sec_last`` at one index, which
is what a source that has slipped shows. Traffic in step that never shows
this pattern gives every unit byte and record that it would give without
the hunt, flag errors included, so a flag error spoils only its own
sector. Note that a source in step that moves ``sec_last`` to the same
early index in two sectors in a row is taken for a slipped one: the sectors
up to the end of the hunt are lost. A source whose packets are not 1,024
words long moves its ``sec_last`` from sector to sector, so it never repeats
an index and stays out of step, as in release 1.0. A configuration word
between two of the source's sectors moves that index by one word, so a hunt
needs two of the source's sectors in a row with no configuration word
between them. A slipped source that sends one between every two sectors
stays out of step until the next reset.

The hunt came in with release 1.1, and its rule is the same in release
2.0. Release 1.0 has no hunt: a source that loses its place stays out of
step until the next reset, every later sector is bad, and no record leaves.

Compression
-----------

Every sector is compressed alone. Positions ``p`` run from 0 to 4,095. The
pipeline takes one word (four positions) a beat, and a beat is one accepted
word, one drain beat or one flush marker. An input bubble inside a sector
or an output stall stops the whole pipeline, so the output depends only on
the sector data and its descriptor.

Hash
~~~~

Positions 0 to 4,092 are hashed. Positions 4,093 to 4,095 have no full
four-byte window, so they get no lookup and no insert.

* ``x`` is bytes ``p`` to ``p+3`` as a little-endian 32-bit word.
* ``h = (x ^ (x >> 11) ^ (x >> 21)) mod 2**13``.
* The tag is ``h[3:0]``, the bucket ``h[12:4]``, the bank ``bucket[1:0]``
  and the bank row ``bucket[8:2]``.

Head table
~~~~~~~~~~

Four banks of 128 rows hold 512 buckets of 64 bits. With WAYS of 3 or 4,
way ``i`` holds a 12-bit position in bits ``16i+11:16i`` and its tag in bits
``16i+15:16i+12``. With WAYS of 5, way ``i`` holds a position in bits
``12i+11:12i`` and there is no tag. An empty way holds position 4,095. Each
bucket has a valid bit, and every valid bit is cleared when a sector starts.

A lookup of position ``p`` reads its bucket, and then ``p`` is inserted: it
enters way 0 and every way moves down by one, so the oldest way falls out.
An insert into an invalid bucket writes only the new position and marks
the other ways empty. The candidate of ``p`` is the first way among the
first ``depth`` ways that is not empty, whose tag equals the tag of ``p``
(not tested with five ways) and whose position ``c`` is below ``p``.

Match lanes
~~~~~~~~~~~

Lane ``k`` serves the positions ``4w+k``. Each lane keeps its own copy of
the sector in a 256 x 128 RAM (row ``r`` holds bytes ``16r`` to ``16r+15``)
and can read one row a beat. A candidate ``c`` of position ``p`` has the
offset ``o = p - c`` and is checked over at most
``Lmax = min(16 - (c mod 16), 4096 - p)`` bytes. The match length ``L`` is
the number of leading bytes for which byte ``c+i`` equals byte ``p+i``. For
``o`` of 32 or less the bytes come from the input byte window. For larger
offsets they come from the lane's RAM. ``L`` of 4 or more is a match.
A lane reads for position ``4w+k`` in the beat in which word ``w`` reaches
the lanes. While compression is on, it needs that read for every candidate
with an offset above 32, whatever ``c mod 16``.

Each lane writes each history row once. Row ``r`` becomes due in the beat in
which word ``4r+3`` reaches the lanes. A lane writes a due row in the first
beat from then on in which it needs no RAM read, and at the latest three
beats later. If a lane must write in a beat in which it needs a RAM read,
that read is lost and the position gets no match.

The rules have these consequences, which the model shares:

* A candidate with ``c mod 16`` of 13 to 15 can never match.
* A match is 4 to 16 bytes long before merging.
* Nothing of one sector reaches another, because valid bits, candidates
  below ``p``, the 4,096-byte limit and the write rule keep each sector
  apart.

Token format
~~~~~~~~~~~~

The token encoder parses each sector greedily in position order. A position
with a match starts it, and the match covers ``L`` positions. A position
without a match is a literal. A match that starts right after the previous
match, with the same offset, extends it, so long repeats give one token.

Tokens are written into a bit stream, first token first, each field least
significant bit first:

============= ================================================ =============
Token         Fields                                           Bits
============= ================================================ =============
Literal run   ``0``, ``n-1`` (4 bits), then ``n`` bytes          5 + 8n
Match         ``1``, offset (12 bits), ``L-4`` (12 bits)          25
============= ================================================ =============

A literal run holds 1 to 16 consecutive literal bytes and ends at a match,
at 16 bytes or at the sector end. At the sector end the stream is padded
with zero bits to the next byte boundary. An incompressible sector grows
from 4,096 to 4,256 bytes (3.9%). A decoder reads tokens from the record's
byte offset until it has 4,096 bytes.

Program units
-------------

The packer writes the token stream of consecutive sectors into one
continuous stream of 64-bit words, with stream bit ``64j+b`` in bit ``b`` of
word ``j``. The stream is cut into program units of
``cw_size x 512 x cw_count`` bytes (49,152 bytes, or 6,144 words, after
reset). The word that ends a unit carries ``unit_last``. A sector can cross
codeword and unit boundaries, and its bytes continue at the start of the
next unit. A unit takes its geometry from the sector whose byte opens it.

A flush pads the open unit with zero bytes to its end and sends it. A flush
with no open unit does nothing. Units are numbered from 0 after each reset.
They count modulo 2^24, so unit 16,777,215 is followed by unit 0 without
an abort marker.

Map records
-----------

One record is sent for every sector that is not bad, in sector order, once
its last byte is packed.

====== ============ ==============================================
Bits   Field        Meaning
====== ============ ==============================================
39:0   lba          ``sec_lba`` of the sector's first word
63:40  unit         Number of the unit that holds the first byte
79:64  offset       Byte offset of the first byte in that unit
95:80  length       Sector length in bytes, with its padding
====== ============ ==============================================

A record leaves when its sector is packed, before the unit word that holds
the sector's last byte leaves the unit port. Records are at least 1,024
core cycles apart.
``map_data`` holds a record only in the cycle of its ``map_valid`` pulse.
Between pulses it follows the packer's and the encoder's registers, so it
may change in any cycle, and the next record's address can show there
before its pulse. Read it only with ``map_valid``.

Resets
------

A reset on either pin resets the whole block. Each clock domain has one
reset synchronizer, whose two flops are cleared asynchronously by the AND of
``rst_core_n`` and ``rst_unit_n`` and released on the domain's clock. Every
other flop resets synchronously from its domain's synchronizer, and every
clock gate is enabled while its domain is in reset. Each synchronizer also
has a branch of its own for its domain's port gates, ahead of the buffer
tree that carries the synchronous reset: the AND of the pins with its
second stage. The core synchronizer's branch gates ``sec_ready`` and
``map_valid``, and the unit synchronizer's branch gates ``unit_valid``.

With ``scan_mode`` at 1 each synchronizer passes the ANDed pins straight
through, and so do the branches to the port gates, so the logic and the
ports enter and leave reset with the pins. The reset pins
must then be held high while scan chains shift.

While either reset is asserted, ``sec_ready``, ``map_valid`` and
``unit_valid`` are low, because each gate takes the pins themselves. So no
word is taken in the cycle in which a reset asserts, and no record or unit
word is sent. After the pins release,
``sec_ready`` rises on the second ``clk_core`` edge and the abort marker is
on offer on the second ``clk_unit`` edge.

After every reset the unit port first sends one abort marker: a word with
``unit_data`` of 0 (the next unit number), ``unit_last`` and
``unit_abort``. It closes any unit that the reset cut short. The source of
the ``sec_`` port must restart at a packet boundary, so the first word
taken after a reset starts a packet.

The receiver of units and records applies this rule. A record is valid
when every byte that it describes lies in units received whole (ended by
``unit_last`` without ``unit_abort``). After an abort marker the receiver
discards every record not valid by then, including records of units that
were still in the FIFO when the reset came, and numbers the following units
from 0.

Where requests meet
-------------------

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
Two positions of one word on one bank        The lower position is served. The other gets no
                                             lookup, no insert and no match.
A bucket hit while an earlier insert of the  The lookup sees the earlier insert, by forwarding
same bucket is still being written           from the writes in flight. No insert is lost.
Read during write on one bank row            The RAM returns the old word. The design never
                                             uses that word.
History read and history write in one lane   The write waits up to three beats. A read lost to
and beat                                     a forced write gives no match for that position.
Configuration words between sectors          Take effect with the next sector. The earlier
                                             sector's tail keeps its own settings.
Flush after the last sector                  The marker follows the last sector's tail, moved
                                             by drain beats, and the unit is padded and sent.
Geometry change                              Implies a flush, so the new geometry starts a new
                                             unit.
FIFO full                                    The pipeline stops and ``sec_ready`` falls. Nothing
                                             is lost.
FIFO empty                                   ``unit_valid`` is low.
``rst_core_n`` alone, or ``rst_unit_n``      The whole block resets. See Resets.
alone
First cycle after a reset                    ``sec_ready`` stays low until the core reset
                                             synchronizer has released. A word offered while
                                             ``sec_ready`` is low is not taken.
Records and units in flight at a reset       Handled by the receiver rule above.
A configuration word in the hunt             Applied as between sectors, and the hunt ends,
                                             whatever its ``sec_last`` (release 1.1).
A reset in the hunt                          The hunt ends and the recorded index is cleared
                                             (release 1.1).
A stall of the packer as word 1,023 of a     The word waits in the skid buffer for its beat,
sector that starts a hunt is taken           and ``sec_ready`` falls as in step until the
                                             stall ends. The hunt starts with that beat.
A stall of the packer or of ``unit_ready``   Words are still taken and dropped. A configuration
in the hunt                                  word that needs a flush marker waits for the stall
                                             to end, as between sectors.
A flush marker reaches the packer            No beat follows in the next cycle, whether or not a
                                             unit is open, and none while the flush pads the
                                             unit (release 2.0).
============================================ ===================================================

Release 2.0 at the ports
------------------------

Release 2.0 changes no port, packet, token, unit, record or reset rule, and
no rule of the hunt. Every unit word and every record has the same content
and order as in release 1.1 for the same input. What changes is the timing
inside the core: the ingress decides each beat a cycle ahead and registers
it, the skid buffer holds three words, the packer keeps six words in front
of the FIFO and holds the beat after a flush marker, and the port gates close
from the reset pins and open from their domain's reset synchronizer's
second stage, ahead of its reset tree. The rate stays one sector
per 1,024 core cycles at both grades. Port group by port group, cycle by
cycle, against release 1.1 with the same clocks and the same input:

``sec_`` port
~~~~~~~~~~~~~

* At full rate, and after an idle cycle of the source, ``sec_ready`` stays
  high and a word is taken in every cycle in which ``sec_valid`` is high, as
  before. Two words wait inside where one did, and the beat that an idle
  cycle costs falls two cycles after it rather than one. Nothing of that
  shows at the port.
* Into a stall, ``sec_ready`` stays high for one more word. The beat of the
  cycle in which the packer raises its stall was decided a cycle before and
  still happens, and the skid buffer takes a third word before ``ready_q``
  falls, so
  ``sec_ready`` falls one core cycle later than in 1.1 after the same stall
  inside and rises one core cycle later after it ends. The stall inside
  itself also moves: the packer raises it at the same queue fill, but its
  queue then holds up to two more words, and the FIFO's fill under
  ``unit_ready`` low reaches it along a different pattern. Where and for how
  long ``sec_ready`` is low under a given ``unit_ready`` pattern is
  therefore not a fixed shift of 1.1's pattern.
* Each flush marker costs one more beat. A marker is made for a
  configuration word with ``flush`` or a new geometry. When it reaches the
  packer, about 25 beats after its configuration word was taken, the beat
  of the next cycle is held back, with or without an open unit.
  With words waiting at full rate, ``sec_ready`` is low for one more cycle
  there than in 1.1: one cycle where no unit was open (1.1: none), and one
  more at the end of the flush where one was. A configuration word without
  a marker is taken as before, without a beat.
* After a reset, ``sec_ready`` still rises on the second ``clk_core`` edge
  after the pins release (with ``scan_mode`` high, with the pins), so a word
  offered as the reset ends is taken on the edge after that one, as in 1.1.
  It falls with the pins as a reset asserts, as before.
* The hunt is unchanged: a word taken in the hunt is dropped whatever the
  packer does, so ``sec_ready`` stays high through a hunt from the beat of
  word 1,023 on, and the hunt starts and ends on the same words. A data
  word that follows the word that starts a hunt is dropped and opens no
  sector.

``map_`` port
~~~~~~~~~~~~~

* Records have the same content and order, and leave at least 1,024 core
  cycles apart, as before.
* A record leaves one ``clk_core`` cycle later than in 1.1, counted from
  the sector's words as taken, because every word reaches the pipeline one
  cycle later. Each flush marker before it that met waiting words adds one
  cycle, and stalls move it as they move the beats.
* ``map_valid`` falls with the pins as a reset asserts and stays low until
  the core leaves reset, as before.

``unit_`` port
~~~~~~~~~~~~~~

* Unit words have the same content, ``unit_last`` and ``unit_abort`` as
  before. They reach the FIFO one ``clk_core`` cycle later, under the same
  conditions as the records, and leave on ``clk_unit`` after the FIFO's
  pointer crossing, so at the port a word leaves up to one ``clk_unit``
  cycle later, depending on the phase of the two clocks.
* ``unit_ready`` is taken as before. With ``unit_ready`` low the block holds
  up to two more unit words in the packer's queue and one more word in the
  skid buffer before ``sec_ready`` falls.
* The abort marker after every reset and ``unit_valid`` in reset are
  unchanged in every cycle. The gate of ``unit_valid`` takes the pins
  themselves, as the core ports' gates do, so its closing is a timed path
  inside the block.

Resets, clocks and test ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The reset rules are those of the section Resets. Only the paths from the
  pins to ``sec_ready``, ``map_valid`` and ``unit_valid`` inside the block
  changed, and the ports still close as the pins assert and open on the
  same edges.
* The core clock is 1.000 ns in the 1 GHz grade and 1.111 ns in the 900 MHz
  grade. The unit clock stays at 1.876 ns, and scan shift at 100 MHz on both
  clocks.
* The scan ports and chains keep their rules. The chains hold more flops
  (see the integration notes).
