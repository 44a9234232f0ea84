Interface specification
=======================

``swe_radon`` computes a Radon sum over one region of tracked axial
displacement and reports the trial speed whose line sum peaks. Displacement
and configuration arrive as packets on one 32-bit valid/ready stream, and each
processed region leaves as one result packet on a second stream. Everything
below is seen at the ports, and is what the testbench and the reference model
(``model/swe_model.py``) are written from.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

============== ===== ===== ===========================================================
Port           Dir   Width Function
============== ===== ===== ===========================================================
``clk``        in    1     Core clock, 83.3 MHz (12.0 ns) in ``func``, 25 MHz in ``shift``
``rst_n``      in    1     Reset, active low, asynchronous to ``clk``
``in_valid``   in    1     Input stream: beat valid
``in_last``    in    1     Input stream: last beat of a packet
``in_data``    in    32    Input stream: beat
``in_ready``   out   1     Input stream: beat accepted on this edge
``out_valid``  out   1     Result stream: beat valid
``out_last``   out   1     Result stream: last beat of the result packet
``out_data``   out   32    Result stream: beat
``out_ready``  in    1     Result stream: fabric accepts on this edge
``scan_en``    in    1     Scan shift enable, 0 in functional use
``test_mode``  in    1     Test mode, 0 in functional use, 1 during scan
``scan_in``    in    8     Scan chain inputs, ignored while ``scan_en`` is 0
``scan_out``   out   8     Scan chain outputs
============== ===== ===== ===========================================================

Handshake
---------

A beat is transferred on a rising edge of ``clk`` at which both valid and
ready are high. Both streams follow the usual rules:

* ``in_ready`` and ``out_valid``, ``out_last`` and ``out_data`` are driven
  from registers, so no output depends combinationally on an input.
* Once ``out_valid`` is high it stays high, with ``out_data`` and
  ``out_last`` unchanged, until the beat is transferred. Only a reset ends a
  result early.
* The source may raise and lower ``in_valid`` freely. ``in_data`` and
  ``in_last`` are read only on a transfer.

Input packets
-------------

Every packet starts with a header beat and ends on the beat that carries
``in_last``. The header holds the packet type in bits 31:28 and the check
pattern ``0x0A53C96`` in bits 27:0.

====== ===================== ============================= ===========
Type   Packet                Payload beats after header    Total beats
====== ===================== ============================= ===========
0x1    Slope table           32                            33
0x2    Start-time range      1                             2
0x3    Displacement          2,048                         2,049
====== ===================== ============================= ===========

Type codes 0x0 and 0x4 to 0xF are never used. A sample from -4,096 to 4,095 in
the upper half of a displacement beat gives a type of 0x0 or 0xF, so a beat
whose upper sample is that small is rejected when it is read as a header.

Slope table
~~~~~~~~~~~

Payload beat ``k`` (0 to 31) carries entry ``2k`` in bits 15:0 and entry
``2k + 1`` in bits 31:16. An entry ``s(v)`` is the slope of trial speed ``v``
in samples per lateral step, 16-bit two's complement with 6 fraction bits
(range -512 to +511.984).

Start-time range
~~~~~~~~~~~~~~~~

The payload beat carries ``t0_first`` in bits 6:0 and ``t0_last`` in bits
22:16. The other bits are ignored. The range is accepted only when
``t0_first <= t0_last``.

Displacement
~~~~~~~~~~~~

Payload beat ``j`` (0 to 2,047) carries time sample ``t = j / 16`` (integer
division) of lateral positions ``2k`` in bits 15:0 and ``2k + 1`` in bits 31:16,
where ``k = j mod 16``. Samples are 16-bit two's complement. Each beat is
written into the sample banks as it arrives, or in the low-power revision
together with the next beat of the same positions. Either way every sample is
in the banks by the end of the packet, and processing starts only after it.

After reset
~~~~~~~~~~~

The start-time range is 0 to 127. The slope table holds no defined values until
the first good slope table packet, and status bit 19 reports a region that was
processed before one arrived.

Malformed packets
-----------------

The ingress never stalls on a malformed packet. It consumes beats up to and
including the next ``in_last`` and sets an error flag. A malformed packet
changes no configuration and starts no processing.

========================================================= ======================= ==========
Case                                                      Outcome                 Status bit
========================================================= ======================= ==========
Header type not 0x1, 0x2 or 0x3, or bits 27:0 not the     consumed to ``in_last`` 16
check pattern (also when the header carries ``in_last``)
``in_last`` on the header or on a payload beat before     packet dropped          17
the last one
No ``in_last`` on the last payload beat                   consumed to ``in_last`` 17
Range packet of correct length with                       range unchanged         18
``t0_first > t0_last``
========================================================= ======================= ==========

A short or long displacement packet has already written some samples, so the
bank contents are then undefined. Nothing reads them before the next good
displacement packet, which writes every word.

Processing
----------

Processing of a region starts when the last beat of a good displacement packet
has been transferred and the previous result packet has been sent in full. It
uses the slope table and the start-time range that were in force when that last
beat was transferred.

After that last beat, ``in_ready`` stays low until the edge at which
``out_valid`` of the region's result rises, and it rises on that same edge
unless a reset holds it low.

Interpolated sample
~~~~~~~~~~~~~~~~~~~

Let ``d(x, n)`` be the sample of position ``x`` at time ``n`` for ``n`` in 0 to
127, and ``d(x, 128) = 0``. With ``S(v)`` the raw 16-bit entry of speed ``v`` and a time ``T`` in units of
1/64 sample (``T = 64 * t0 + S(v) * x``, an exact integer), with ``n = floor(T / 64)`` and
``f = T mod 64``:

* if ``0 <= n <= 127``, the lane value is ``w = 64 * d(x, n) + f * (d(x, n + 1) - d(x, n))``
  (22 bits, 6 fraction bits);
* otherwise ``w = 0``.

Line sum
~~~~~~~~

``L(v, t0) = floor( sum over x = 0..31 of w(x, v, t0) / 64 )``, a 21-bit two's
complement value. The fraction is dropped once for the whole line. In the base
revision this is truncation toward minus infinity.

Profile
~~~~~~~

For each speed ``v`` (0 to 63), the profile entry holds the largest ``L(v, t0)``
for ``t0`` from ``t0_first`` to ``t0_last`` and the start time at which it
occurs. On equal sums the earliest start time is kept. Each entry's start time
therefore lies in the configured range.

Best speed and refinement
~~~~~~~~~~~~~~~~~~~~~~~~~

The best speed ``v`` is the index of the largest profile maximum, the lowest
index on equal values. With ``a``, ``b`` and ``c`` the profile maxima at
``v - 1``, ``v`` and ``v + 1``:

* ``d = 2b - a - c``, which is at least 1 because ``a < b`` and ``c <= b``;
* ``q = floor(128 * |a - c| / d)``, from 0 to 128;
* ``delta = q`` with the sign of ``c - a``, so the estimate moves toward the
  larger neighbour (the vertex of the parabola lies at ``(c - a) / 2d``);
* refined index ``r = 256 * v + delta``, unsigned with 6 integer and 8
  fraction bits.

At ``v = 0`` and ``v = 63`` the parabola is not fitted and ``r = 256 * v``.

Result packet
-------------

Sixty-eight beats, ``out_last`` on beat 67. ``out_valid`` stays high from beat 0
to beat 67, so the beats leave on consecutive edges while ``out_ready`` is high.

======== =============================================================
Beat     Contents
======== =============================================================
0        Status word (below)
1        Best speed ``v`` in bits 5:0, zero above
2        Refined index ``r`` in bits 13:0, zero above
3        Profile entry of the best speed, in the entry format
4 to 67  Profile entries 0 to 63, in the entry format
======== =============================================================

Entry format: bits 23:0 hold the maximum line sum sign-extended from 21 bits,
bits 30:24 its start time, and bit 31 is zero.

Status word:

====== ==============================================================
Bits   Field
====== ==============================================================
15:0   Region count: 1 for the first result after reset, wraps at 2^16
16     A header error since the previous result
17     A length error since the previous result
18     A range error since the previous result
19     No good slope table since reset; the profile is undefined
30:20  Zero
31     Edge-peak flag, reserved, 0 in the base revision
====== ==============================================================

Bit 31 reads 0 in the base revision. In revision ``swe_radon-eco2`` it is the
edge-peak flag: the peak search sets it when the best speed is 0 or 63, where
the parabola cannot be fitted, and it is cleared when the status word that
carries it is transferred, and by reset. Each result's bit therefore describes
that result alone, and an edge peak followed by an interior one gives 1 and then
0. This format change still needs the approval of host firmware.

Bits 16 to 18 record errors detected from the previous result's end of
processing (or from reset) to this result's end of processing. They are
cleared at the end of processing. No beat is transferred during processing, so
an error is never split between two results.

While bit 19 is set, beats 1 to 67 keep their formats (the zero bits, and the
sign extension of each line sum), but their values are undefined, and
``process_cycles`` may be either of its two figures below.

Throughput
----------

``process_cycles`` is ``e1 - e0``, counted in rising edges of ``clk``, where ``e0``
is the edge that transfers a displacement packet's last beat and ``e1`` is the
first edge at which ``out_valid`` of its result is high, the first at which the
fabric can take beat 0. It holds when no earlier result is waiting and no reset
comes between. ``out_ready`` has no effect on it. With 16 lanes and
``N = t0_last - t0_first + 1`` start times it is exactly ``128 N + 35``, or
``128 N + 24`` when the best speed is 0 or 63 and no parabola is fitted.

For the full range of 128 start times it must be at most 16,640, of which
16,384 are line issue (8,192 lines at one line every two cycles). The rule
above gives 16,419.

``process_cycles`` is the processing time, from a region's last beat to its
result, not the period of a region in sustained use. ``in_ready`` is low from
the last beat until ``e1``, so the next packet's header is transferred at the
earliest on ``e1`` and its 2,048 payload beats load only after processing. With
the next packet offered as soon as ``in_ready`` rises, a region therefore takes
``2,048 + process_cycles`` cycles: 18,467 for the full range (221.6 us at
83.3 MHz, 184.7 us at 100 MHz).

The double-rate derivative (``swe_radon_x2``, 32 lanes) issues one line a cycle.
Its ``process_cycles`` is exactly ``64 N + 35``, or ``64 N + 24`` when the best
speed is 0 or 63, and at most 8,448 for the full range, for which the rule gives
8,227. Everything else in this specification holds for it unchanged, including
``in_ready``, which rises with the result's ``out_valid``, 8,227 edges after the
last beat for the full range. Its period in sustained use is 10,275 cycles
for the full range (123.3 us at 83.3 MHz): half the base's processing time, and
1.80 times the base's region rate.

The first line is issued on the later of two edges: the 8th rising edge after
the last beat's transfer, and the edge after the transfer of the previous
result's last beat. By then every sample write of the packet has reached its
bank, so no bank ever reads and writes in the same cycle. The result follows as
usual, ``process_cycles - 8`` edges after the first line. When both last beats
are transferred on one edge there is no wait, and the result comes exactly
``process_cycles`` after the last beat.

Ordering and shared resources
-----------------------------

================================================ =================================================
Requests that meet                               Outcome
================================================ =================================================
Sample write and line read on one bank           Cannot occur: reads start 8 cycles after the
                                                 last write is accepted, and ``in_ready`` is low
                                                 during processing
Configuration packet while a displacement packet Cannot occur: the stream is one packet at a time,
is loading                                       so its beats are displacement payload
Any packet during processing                     Held off: ``in_ready`` is low from the last
                                                 displacement beat until processing ends
Configuration packet while a result is sent      Accepted; takes effect for the next region
                                                 (the result is read from the profile only)
Displacement packet while a result is sent       Accepted and written; its processing starts once
                                                 the result's last beat is transferred
Error flag set and status word formed            Cannot meet: the flags are sampled at the end of
                                                 processing, when no beat is transferred
================================================ =================================================

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer on ``clk``, for assertion and
release alike, so every output changes only just after a rising edge of
``clk``. This avoids ``in_ready`` falling inside the setup window of a source
that is not reset with the block.

* The internal reset asserts on the second rising edge of ``clk`` after
  ``rst_n`` falls, or the third if ``rst_n`` falls within the synchronizer's
  setup window. It releases in the same way after ``rst_n`` rises.
* While the internal reset is asserted, ``in_ready``, ``out_valid`` and
  ``out_last`` are low.
* ``in_ready`` rises on the edge after the internal reset releases (the third
  rising edge after ``rst_n`` rises, or the fourth if ``rst_n`` rises within the
  synchronizer's setup window), so the first beat can be transferred on the
  next edge.
* The minimum length of ``rst_n`` low is 4 cycles of ``clk``. The clock must run
  during the reset.
* The reset clears the packet parser, the error flags, the region count, the
  slope-table flag, the start-time range (to 0 to 127), the line sequencer, every
  pipeline valid bit, the peak search and the result sender. It does not clear
  the slope table, the sample banks or the profile, all of which are written in
  full before they are read.

Reset in mid-traffic:

* During an incoming packet, the block forgets the packet. A source that is not
  reset goes on with the packet's remaining beats, and they are parsed as new
  packets. Every 32-bit word is a legal payload beat, so the check pattern
  cannot tell a header from data: a beat whose bits 27:0 equal the check
  pattern and whose type is 1, 2 or 3 starts a packet, so sample data can load
  the start-time range or the slope table. Any other beat read as a header is a
  header error, and the beats up to ``in_last`` are consumed. The source must
  therefore be reset with the block, or restart at a packet boundary, as the
  fabric's receiver must.
* During a result, ``out_valid`` falls and the packet ends without
  ``out_last``. The fabric's receiver must be reset with the block.
* During processing, the region is lost and no result is sent.

When ``test_mode`` is 1 the synchronizer is bypassed and ``rst_n`` acts
directly, so scan can control it. Scan shifting corrupts all state, so a reset
must follow a scan session before functional use.
