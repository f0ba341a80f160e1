NCP/PLC receiver and codeword extractor: interface
==================================================

``ncp_rx`` takes the equalized subcarriers of one OFDM channel from the
equalizer on its west edge and delivers codeword LLRs, PLC messages and
status beats to the LDPC decoder on its east edge. Both streams are
valid/ready streams on the clock that the block selects, ``clk_pll`` in full
rate and ``clk_cnv`` in economy. Configuration arrives in the input stream.
The demapping, the NCP field, the codes and the decoder are defined in the
specification (sections Demapping, NCP field, FEC of the NCP and the PLC, and
Decoder algorithm). This description gives what is seen at the ports and in
the registers.

Ports
-----

============  ====  =====  =====  ============================================
Port          Dir   Width  Edge   Function
============  ====  =====  =====  ============================================
clk_pll       in    1      south  1228.8 MHz source clock, full rate
clk_cnv       in    1      south  409.6 MHz source clock, economy,
                                  asynchronous to clk_pll
scan_clk      in    1      south  100 MHz tester clock, scan shift
clk_sel       in    1      south  source request, 0 selects clk_pll,
                                  asynchronous
clk_sel_ack   out   1      south  source that drives the block, 0 is clk_pll,
                                  asynchronous
rst_n         in    1      south  reset, active low, asynchronous
test_mode     in    1      south  scan test mode, 0 in operation
scan_en       in    1      south  scan shift enable, 0 in operation
scan_in       in    16     south  scan chain inputs
scan_out      out   16     south  scan chain outputs
in_valid      in    1      west   input word valid
in_ready      out   1      west   input word ready
in_type       in    2      west   input word type
in_data       in    32     west   input word
out_valid     out   1      east   output beat valid
out_ready     in    1      east   output beat ready
out_llr       out   200    east   40 LLRs of 5 bits, or packet payload
out_tag       out   16     east   beat tag
============  ====  =====  =====  ============================================

Streams
-------

A word or beat is transferred on a rising edge of the selected source clock
at which valid and ready are both high. ``in_ready`` and ``out_valid`` come
from registers, except that both are forced low without a register during a
reset and during a clock switch. ``in_ready`` does not depend on
``in_valid`` or ``in_type``, and the block places no rule on how the sender
drives ``in_valid``.

Once ``out_valid`` is high, ``out_llr`` and ``out_tag`` hold their values
until the beat is taken. ``out_valid`` falls without a transfer only during a
clock switch, after which the same beat is offered again, or while ``rst_n``
is low, after which it is lost. ``out_ready`` may change in any cycle and
drives only register enables inside the block.

Input words
-----------

=======  ==================  =================================================
in_type  Word                in_data
=======  ==================  =================================================
0        subcarrier          [9:0] I and [19:10] Q (two's complement),
                             [23:20] reliability (0 to 15), [25:24] class,
                             [31:26] ignored
1        end of symbol       ignored
2        configuration word  header or payload word of a configuration packet
3        reserved            ignored, and the word is taken and dropped
=======  ==================  =================================================

Classes: 0 data, 1 PLC, 2 and 3 pilot or excluded. The sender delivers every
subcarrier of a symbol in ascending index from 0, at most 7,680 of them, and
then an end of symbol. An end of symbol with no subcarrier before it is
dropped. The data-class subcarriers at the top of the symbol carry its NCP
field, whose start indices must ascend and lie below the field itself. A
symbol too short for its NCP field is decoded with the missing bits as
erasures (LLR 0), and does not affect later symbols. Longer symbols and other
start indices are outside this description.

Configuration packets
---------------------

A packet is a header word followed by ``count`` payload words, all with
``in_type`` 2. Packets apply in stream order: a configuration word is taken
only when every subcarrier that entered before it has been released by the
block, and ``in_ready`` stays low until then. A packet therefore applies to
every subcarrier after it and to none before it. The block takes at most one
configuration word every five cycles.

==========  ==============================
Header bit  Field
==========  ==============================
[31:28]     opcode
[27:16]     address
[15:0]      count of payload words
==========  ==============================

======  ================  ====================================================
Opcode  Operation         Payload
======  ================  ====================================================
1       register write    one word, written to register ``address``
2       table write       ``count`` words. ``address[9:8]`` is the profile and
                          ``address[7:0]`` the first row. Payload word ``j``
                          fills quarter ``j mod 4`` of row ``first + j / 4``.
                          Rows count modulo 256, and ``address[11:10]`` are
                          ignored
3       status request    none, and one configuration status beat is sent
other   none              every payload word is skipped and counts one
                          configuration error
======  ================  ====================================================

Quarter ``q`` of row ``n`` holds the bit-loading codes of subcarriers
``32n + 8q + k`` (k = 0 to 7) at bits ``[4k+3:4k]`` of the payload word. A row
is written when its quarter 3 arrives, so a packet that ends inside a row
leaves that row unchanged. A code ``b`` of 1 to 6 gives ``b`` bits per
dimension (QPSK to 4096-QAM). Codes 0 and 7 to 15 carry no data, and such a
subcarrier gives no LLR. Every row that a subscribed profile uses must be
written before the first symbol.

A register write takes its first payload word and skips any others. A status
request sends its beat when its header is taken and skips any payload words.
Neither counts a configuration error, and a count of 0 makes the next
configuration word a header. A register write with a count of 0 writes
nothing, restarts nothing and counts no error.

A configuration word that arrives after a subcarrier of a symbol and before
its end of symbol is dropped and counts one configuration error. The packet
parser never sees it, so a packet cut by a symbol takes its remaining payload
words from the configuration words after the end of symbol.

Registers
~~~~~~~~~

========  ======  ========  =========  ===================================
Register  Bits    rst_n     Soft       Function
                  value     reset
========  ======  ========  =========  ===================================
0         [3:0]   0         kept       subscription mask, bit p for
                                       profile p (A = 0)
0         [5:4]   0         kept       NCP modulation: 0 QPSK, 1 16-QAM,
                                       2 64-QAM, 3 taken as QPSK
0         [11:8]  8         kept       decoder iteration limit, 0 taken
                                       as 1
0         [12]    1         kept       PLC decoding enable
0         [31]    0         0          soft reset, self-clearing, reads
                                       as 0
1         any     none      none       a write restarts PLC codeword
                                       alignment
========  ======  ========  =========  ===================================

Bits of register 0 not listed read as 0. A write to register 0 sets every
field at once, including the fields of a write that also requests a soft
reset. The subscription mask is recorded with each symbol at its first
subcarrier, and a codeword is extracted when its profile is set in the mask of
its start symbol. A write to any register other than 0 and 1 counts one
configuration error.

The pointer budget holds for iteration limits up to the largest one given in
the specification (section Decoder budgets), which is at least the reset
value, with pilot, excluded and PLC subcarriers among the NCP subcarriers
where R runs of them that each hold a whole buffer word (subcarriers 5j to
5j + 4 of the symbol) and S words of the field's span that hold a single
field subcarrier keep 5 R + 1.3 S within 139 (specification, Pointer
budget), for example 27 such runs or about 100 such words. A field with more
is not covered: one whose every word holds a single field subcarrier takes
5,695 cycles. A larger limit is accepted, but at the real rate the input may
then stop while a failing NCP field is decoded.

Counters
~~~~~~~~

=============================  ================  =========  =========
Counter                        Seen in           rst_n      Soft reset
=============================  ================  =========  =========
configuration errors           config status     0          kept
table words written            config status     0          kept
symbol number                  symbol status     0          0
discarded symbols              symbol status     0          0
PLC codeword number            PLC message tag   0          kept
=============================  ================  =========  =========

Counts saturate at their largest value, except the symbol number (mod 256)
and the PLC codeword number (mod 2048). The first symbol after either reset
has number 0, and the first PLC codeword after ``rst_n`` has number 0. Every
table-write payload word taken counts as a table word written. The PLC
codeword number counts every PLC codeword gathered, whether its message is
sent or not, and a register 1 write does not clear it.

Output beats
------------

``out_tag[15:14]`` gives the beat kind. Bits of ``out_llr`` and ``out_tag``
that a kind does not use are 0.

====  =====================  =================================================
Kind  Beat                   Fields
====  =====================  =================================================
0     codeword LLRs          ``out_llr[5j+4:5j]`` is LLR j (j = 0 first), two's
                             complement, -15 to +15. ``out_tag``: [13] first
                             beat of the codeword, [12] last beat, [11:10]
                             profile, [9] truncated, [8:6] start symbol
                             number mod 8, [5:0] valid LLRs (1 to 40)
1     PLC message            two beats, information bits 0 to 143 in beat 0
                             and 144 to 287 in beat 1, at ``out_llr[143:0]``.
                             ``out_tag``: [13] first, [12] last, [11]
                             converged, [10:0] PLC codeword number mod 2048
2     symbol status          one beat per symbol, ``out_tag[13:12]`` = 3
3     configuration status   one beat per status request,
                             ``out_tag[13:12]`` = 3
====  =====================  =================================================

A positive LLR means that the bit is more likely 0. The LLRs of a subcarrier
leave in the order I0 to I(k-1), then Q0 to Q(k-1). Every codeword starts in a
new beat, and only its last beat may hold fewer than 40 LLRs. The truncated
bit is set only on the last beat of a codeword whose continuation symbol was
discarded. A codeword that gives no LLR at all sends no beat.

=========  ===================================================================
Bits       Symbol status (kind 2)
=========  ===================================================================
[7:0]      symbol number
[8]        discarded
[9]        CRC good
[10]       every NCP codeword converged
[14:11]    data message blocks read from the NCP field
[18:15]    codewords queued for extraction (continuations not counted)
[34:19]    decoder iterations of the symbol's NCP codewords, CRC block included
[50:35]    cycles from the symbol's last subcarrier taken at the input to its
           NCP handling complete
[66:51]    discarded symbols so far, this one included
=========  ===================================================================

=========  ===================================================================
Bits       Configuration status (kind 3)
=========  ===================================================================
[31:0]     register 0
[47:32]    configuration errors
[63:48]    table words written
=========  ===================================================================

The symbol status beat of a symbol leaves when its NCP handling is complete,
after its pointers are queued. A discarded symbol queues no codeword. The
configuration status shows the state after every packet before the request.

Ordering and collisions
-----------------------

Beats of one kind leave in order. Beats of different kinds may interleave in
any order, for example a symbol's status beat and the LLR beats of its
codewords. The cases below are the ones in which two requests meet on one
address or resource.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
table write to a profile while the     No conflict is visible. The write is
extractor reads the same table         taken only after every earlier
                                       subcarrier is released, so every
                                       earlier codeword used the old loading
                                       and every later one the new. A row
                                       write waits inside the block until no
                                       read is in progress.
table write and a codeword that        The part of the codeword before the
crosses the packet into the next       packet uses the old loading and the
symbol                                 part after it the new one.
register write against symbols in      The write is taken after every earlier
flight                                 subcarrier is released, so earlier
                                       symbols use the old mask, NCP
                                       modulation and iteration limit and
                                       later ones the new.
PLC enable, iteration limit or         A PLC codeword is decoded with the
register 1 write against a PLC         PLC enable and iteration limit in
codeword in progress                   force when its 96th subcarrier
                                       entered, so the stream order decides,
                                       even while an earlier codeword is still
                                       being decoded when the word is taken.
                                       A register 1 write drops the PLC
                                       subcarriers gathered so far.
configuration word inside a symbol     Dropped and counted as a
                                       configuration error.
input against a full buffer            ``in_ready`` is low until the word
                                       that the next subcarrier fills is
                                       released. No data is overwritten or
                                       lost.
next PLC codeword while both gather    The codeword's first PLC subcarrier
stores hold codewords                  waits, and ``in_ready`` falls, until
                                       a store is free. No PLC codeword is
                                       dropped.
output back-pressure                   Beats wait. The block then stops
                                       extraction, decoding and finally the
                                       input. Nothing is dropped.
NCP and PLC work on the decoder        NCP work first. PLC messages are
engine                                 delayed, never reordered.
discarded symbol after an open         The open codeword ends with the LLRs
codeword                               it has, and its last beat is marked
                                       truncated.
clock switch against traffic           No transfer during the switch window
                                       (see Clock switch). Every word and
                                       beat crosses exactly once.
clk_sel change during a switch         Taken as a new request when that
                                       switch ends, four cycles of the new
                                       source after its first edge. Its
                                       switch time counts from then.
rst_n against traffic                  Transfers end at once (see Resets).
soft reset against traffic             Taken in stream order like any
                                       configuration word (see Resets).
=====================================  =======================================

The last codeword of a symbol that continues into the next one holds its last
beat until the next symbol's pointers are decoded, which can take up to 5,000
cycles after that symbol's last subcarrier.

Clock switch
------------

The power manager drives ``clk_sel`` to the block and to its neighbours, the
equalizer and the LDPC decoder, each with a mux of its own. A switch runs as
follows:

#. A ``clk_sel`` that differs from ``clk_sel_ack`` is a request. A
   ``clk_sel`` change during a switch is taken as a new request when that
   switch ends, four cycles of the new source after its first edge, and its
   switch time counts from then.
#. Within three cycles of the old source, the block drops ``in_ready`` and
   ``out_valid``. It then lets one more edge of the old source through and
   stops it.
#. Within four cycles of the new source after that, the new source drives the
   block. ``clk_sel_ack`` changes one cycle of the new source before its
   first edge.
#. ``in_ready`` and ``out_valid`` return to their registers' values after the
   fourth edge of the new source, unless ``clk_sel`` no longer selects it.

A switch takes at most 13.0 ns from a ``clk_sel`` change to the first edge of
the new source, within 6 ``clk_cnv`` cycles (14.6 ns). No pulse of the
block's clock is narrower than half a ``clk_pll`` period.

Each neighbour must hold ``in_valid`` (equalizer) or ``out_ready`` (LDPC
decoder) low from one cycle before it sees ``clk_sel`` change until four
cycles after ``clk_sel_ack`` follows. Words and beats that wait over the
switch are transferred afterwards in their order. The old source must keep
running until ``clk_sel_ack`` has followed, so the power manager switches to
``clk_cnv`` before it stops ``clk_pll``. If the source in use stops first,
only ``rst_n`` restarts the block.

``test_mode`` selects ``scan_clk`` and stops both sources inside the block.
It is changed only while the block is in reset or out of operation.

Resets
------

==========================  ==================================================
Reset                       Seen at the ports
==========================  ==================================================
rst_n low                   ``in_ready`` and ``out_valid`` fall at once,
                            without a clock edge. ``clk_sel_ack`` is 0.
                            Every register and counter takes its rst_n value
                            once the block's clock runs again, and the
                            buffer, the pointer queue and every beat not yet
                            sent are lost.
rst_n high                  ``clk_sel`` must hold its value from before
                            ``rst_n`` rises until 8.2 ns (``clk_cnv``
                            selected) or 4.9 ns (``clk_pll`` selected)
                            after ``rst_n`` rises or after that source's
                            first edge, whichever is later, because a
                            change within that time can turn both sources
                            on. The source that ``clk_sel`` selects then
                            starts alone, whether or not the other source
                            runs, and ``clk_sel_ack`` shows it. ``in_ready`` and
                            ``out_valid`` stay low for at least eight cycles
                            of that source (two synchronizer cycles of the
                            source side, two of the block's reset and four
                            of the stretch).
soft reset                  Acts when its word is taken, after every earlier
                            subcarrier is released. ``in_ready`` can be high
                            in the cycle after the soft reset word. A word
                            taken then is kept and handled after the reset.
                            ``in_ready`` is then low for the four cycles of
                            the reset. The output goes on delivering every
                            beat it holds.
                            The buffer, the pointer queue, the extractor, the
                            symbol number and the discard counter are
                            cleared. Registers, tables, the PLC path and the
                            configuration counters are kept.
reset during a switch       The same as rst_n at any other time. The clock
                            switch is cleared without a clock edge.
==========================  ==================================================

A codeword that is open across a symbol boundary when either reset acts never
gets its last beat. The LDPC decoder drops a codeword whose next first beat
arrives before its last. After ``rst_n`` the sender resumes at a symbol
boundary. ``rst_n`` keeps every table row written before it. The rows of a
table-write packet in progress when it falls may be lost. The first word or
beat may be transferred in the first cycle in which ``in_ready`` or
``out_valid`` is high after a reset.

Integration notes
-----------------

========================  ====================================================
Item                      Value
========================  ====================================================
Input delay               40% of the period after the clock: 326 ps in full
                          rate, 976 ps in economy
Output delay              45% of the period before the next edge: 366 ps in
                          full rate, 1,098 ps in economy
Scan pins                 40% in and 45% out of the mode's period, every mode
Asynchronous ports        ``clk_sel``, ``rst_n`` and ``clk_sel_ack``, at most
                          0.8 ns from pin to register without clock latency
Clock insertion           at most 350 ps from the clock pins, skew 80 ps
Timing views              one per functional mode (full, economy) at SS, TT
                          and FF, from the routed layout with its extracted
                          parasitics (``make views``)
Hand-off                  ``make views`` writes the LEF abstract, the six
                          timing views, each mode's constraints as the timer
                          resolved them, and the final GDS, netlist and SPEF
                          into ``build/views``
Pins                      input stream on the west edge, output stream on the
                          east edge, clocks, reset, select and test on the
                          south edge
========================  ====================================================

Port delays count from the mean clock arrival at the block's port registers.
Each timing view is written in a session of its own corner, from constraints
without the ports' driving cells, so that a view's arcs hold no driver delay
and no other corner's clock arrival. The views leave out the path exceptions
that name ``-through`` or ``-to`` points, such as the maximum delay and the
hold false path on ``clk_sel_ack``, so integration must apply those two from
the mode's constraints.
``clk_pll`` and ``clk_cnv`` are unrelated clocks, and the neighbours take the
same two sources through their own muxes.
