NCP/PLC receiver and codeword extractor: specification
======================================================

The block ``ncp_rx`` receives the equalized subcarriers of one DOCSIS 3.1
downstream OFDM channel (4K or 8K FFT, up to 192 MHz), stores each symbol in
a banked SRAM buffer, decodes the symbol's next codeword pointers (NCP) and the
PHY link channel (PLC), and reads every subscribed codeword back out of the
buffer as 5-bit max-log LLRs for the LDPC decoder. It is one hardened level in
ASAP7 with twelve ``fakeram_256x128`` macros.

This document is the reference for the RTL, the reference model and the
testbench. Sections marked as interface contracts are exact: every unit,
the model and the testbench follow them bit for bit.

Design overview
---------------

Normal operation
~~~~~~~~~~~~~~~~

Data flows from the equalizer on the west edge to the LDPC decoder on the east
edge. The writer takes the subcarriers of a symbol in ascending index, packs
five of them with their class flags into a 128-bit word and writes the word to
the bank that its three low bits select, so the eight banks form one circular
buffer. When the end of symbol arrives, the writer passes the symbol's base,
size and subscription mask to the decoder as a symbol job. PLC subcarriers are
copied to the decoder as they pass.

The decoder reads the NCP field from the top of the stored symbol, decodes its
codewords on one layered min-sum engine, checks the CRC and queues one pointer
entry for each subscribed codeword. It then sends the symbol's status beat.
PLC codewords are decoded on the same engine between NCP jobs and leave as PLC
messages.

The extractor takes the pointer entries in order. For each codeword it reads
the buffer words and the bit-loading rows of the codeword's profile, removes
the flagged subcarriers and the NCP field with its data mask, and demaps
``LANES`` subcarriers a cycle into 5-bit LLRs. The packer gathers the LLRs into
beats of 40, and the output unit merges these beats with the decoder's packets
and the configuration status onto the output stream.

Buffer space is released word by word behind the decoder and the extractor.
Words that no subscribed codeword needs are released as soon as the symbol's
NCP handling is complete, so a symbol with nothing subscribed leaves the
buffer without the extractor. Configuration words travel in the input stream
and take effect in stream order.

At the channel's real rate an 8K symbol with the shortest cyclic prefix
arrives every (8,192 + 192) x 6 = 50,304 ``clk_pll`` cycles. Its pointers are
queued within 5,000 cycles of its last subcarrier and its subscribed codewords
are extracted in at most 7,680 / ``LANES`` cycles (3,840 at two lanes). The
decoder, extractor, output and table branches are gated off for the rest of
the symbol.

Special cases
~~~~~~~~~~~~~

The last codeword of a symbol usually continues into the next symbol. Its part
in the earlier symbol is demapped and sent up to the NCP field, and the
codeword is then held open until the next symbol's pointers give its end
through a continuation entry. If that symbol is discarded, the codeword ends
where it is and its last beat is marked truncated.

A symbol whose NCP codeword does not converge, or whose CRC fails, is
discarded. It still gets a status beat with the discard flag, its words are
released, and the discard counter counts it, so an error never stalls the
stream.

A configuration word waits at the input, with ``in_ready`` low, until every
subcarrier ahead of it has been released. A soft reset is such a word.

In economy mode ``clk_rx`` runs from ``clk_cnv``. A change of ``clk_sel``
moves ``clk_rx`` to the other source, with both streams blocked for a few
cycles around the change.

Units
-----

=========================  ===================  ===============================
Instance                   Module               Contents
=========================  ===================  ===============================
u_clk                      clock_reset          clock mux, test clock, reset
                                                synchronizers, root clock gates
u_writer                   symbol_writer        input port register, type
                                                decode, packer, release pointer
u_bank                     bank_select          bank arbitration, write and
                                                read ports of the buffer
u_buf[0..7]                sram_256x128         buffer banks
u_ncp                      ncp_decoder          NCP and PLC decoding, pointer
                                                queue, symbol status
u_bitload                  bitload_tables       four table SRAMs, write assembly
u_extract                  codeword_extractor   read scheduler, data mask,
                                                demapper lanes, boundary loop,
                                                LLR packer
u_out                      output_merge         beat FIFO, merge, output port
                                                register
u_cfg                      config_unit          packet parser, registers,
                                                counters
=========================  ===================  ===============================

Every SRAM sits behind ``sram_256x128``, which registers its inputs beside the
macro and gates the macro's clock with the registered chip enable. Clock
cells and synchronizer flip-flops sit behind the ``cell_*`` wrappers.

Top-level ports
---------------

===============  =====  ======  ===========================================
Port             Dir    Width   Function
===============  =====  ======  ===========================================
clk_pll          in     1       1228.8 MHz source clock (full rate)
clk_cnv          in     1       409.6 MHz source clock (economy)
scan_clk         in     1       100 MHz tester clock (scan shift)
clk_sel          in     1       source request, 0 selects clk_pll, asynchronous
clk_sel_ack      out    1       source that drives clk_rx, 0 is clk_pll
rst_n            in     1       asynchronous reset, active low
test_mode        in     1       scan test mode
scan_en          in     1       scan shift enable
scan_in          in     16      scan chain inputs
scan_out         out    16      scan chain outputs (tied low in the RTL)
in_valid         in     1       input stream valid
in_ready         out    1       input stream ready
in_type          in     2       input word type
in_data          in     32      input word
out_valid        out    1       output stream valid
out_ready        in     1       output stream ready
out_llr          out    200     40 LLRs of 5 bits, or packet payload
out_tag          out    16      beat tag
===============  =====  ======  ===========================================

A transfer takes place on a rising edge of ``clk_rx`` at which both valid and
ready are high. The parameter ``LANES`` (1 to 3) sets the number of demapper
lanes. It is 1, the count whose first synthesis came nearest the planned
50,000 cells (84,928 cells at one lane, 90,311 at two, 94,685 at three), so an
8K symbol is extracted in 7,680 cycles.

Clocks and modes
----------------

=========  =============  =========  ========================  ==============
Clock      Frequency      Period     Setup / hold uncertainty  Mode
=========  =============  =========  ========================  ==============
clk_pll    1228.8 MHz     813.8 ps   24 / 8 ps                 full rate
clk_cnv    409.6 MHz      2441.4 ps  73 / 8 ps                 economy
scan_clk   100 MHz        10 ns      300 / 8 ps                scan shift
=========  =============  =========  ========================  ==============

``clk_pll`` is six times and ``clk_cnv`` twice the 204.8 MHz sample rate. The
two are asynchronous to each other. ``clk_rx`` is the output of the block's
clock root and clocks every register except the flip-flops of the clock
switch, which run on their own source.

The root is built from instantiated cells in three levels. A clock-gating cell
on each of ``clk_pll`` and ``clk_cnv`` (the source gates) and an AND of
``scan_clk`` with ``test_mode`` feed one three-input OR, which drives
``clk_rx``. The root gates of the ``ncp``, ``ext``, ``out`` and ``tab``
branches follow the OR and form the first level of the tree. The writer, the
configuration unit, the bank select and ``u_clk`` run on ``clk_rx`` without a
gate.

========  ==========  ==============================  ========================
Mode      test_mode   Source gates                    clk_rx carries
========  ==========  ==============================  ========================
full      0           clk_pll on, clk_cnv off         clk_pll
economy   0           clk_pll off, clk_cnv on         clk_cnv
shift     1           both off                        scan_clk
========  ==========  ==============================  ========================

Clock switch
~~~~~~~~~~~~

The switch has a side on each source, which runs on that source and samples
``clk_sel`` through two flops of its own clock. The two sides pass one token.
Each side has a phase flop, which the other side reads through two flops of
its own clock, and a side holds the token when the phases say so: the
``clk_cnv`` side when they are equal, the ``clk_pll`` side when they differ.
A switch follows these steps:

#. The side that drives ``clk_rx`` takes a ``clk_sel`` that no longer selects
   its source as a request, once it has counted four edges of its clock on
   ``clk_rx`` since its gate turned on.
#. On the edge after the request has passed its synchronizer, the side
   asserts ``port_block`` (``in_ready`` and ``out_valid`` low). It lets one
   more edge through, and on that edge turns its gate off and toggles its
   phase, which hands the token to the other side.
#. The other side sees the phase change through its two flops and sets its
   gate's enable on the next edge, whatever ``clk_sel`` says by then,
   because the request that it answers was taken by the first side.
   ``clk_sel_ack`` changes on that edge, one cycle of the new source before
   its first edge on ``clk_rx``.
#. After the fourth edge of the new source on ``clk_rx``, ``port_block``
   falls if the side's own synchronized ``clk_sel`` still selects it.
#. If ``clk_sel`` selects the old source again by then, the new side takes
   that as the next request at once, keeps ``port_block`` asserted and goes
   on with step 2. A ``clk_sel`` change during a switch is taken as a new
   request when that switch ends, four cycles of the new source after its
   first edge, and its switch time counts from then.

``clk_sel_ack`` is the XOR of two toggle flops, one on each side. A side
toggles its flop when it turns its gate on, the ``clk_pll`` side only once it
has seen the ``clk_cnv`` side on since ``rst_n``, so ``clk_sel_ack`` is 0
after ``rst_n`` until ``clk_cnv`` first starts.

Each gate changes its enable only while its clock is low, and the new side
turns its gate on only after the token has left the old side on the edge
that turns the old gate off. Once a source has started after ``rst_n`` (see
Resets), ``clk_rx`` therefore has no pulse narrower than a full phase of
either source, and the two sources never overlap on the OR. The
specification's mux-switching limit is half a ``clk_pll`` period (406.9 ps).

The old side needs at most three of its own cycles from the first edge that
samples the request to its gate going off, and the new side at most four of
its own from the hand-over to its first edge on ``clk_rx`` (two synchronizer
edges, the enable register, then the gate). The switch time is therefore at
most:

- ``clk_pll`` to ``clk_cnv``: 4 x 2441.4 + 3 x 813.8 = 12.2 ns
- ``clk_cnv`` to ``clk_pll``: 4 x 813.8 + 3 x 2441.4 = 10.6 ns

against the limit of 6 ``clk_cnv`` cycles (14.6 ns). The asynchronous
arrival of ``clk_sel`` adds up to one cycle of the old clock, which gives
13.0 ns in either direction at worst, still within the limit. The
clock_switch run measures the switch time.

The equalizer and the LDPC decoder switch their own muxes on the same
``clk_sel``, a cycle earlier or later than this block. Each must hold its
``in_valid`` or ``out_ready`` low from one cycle before a ``clk_sel`` change
until four cycles after ``clk_sel_ack`` follows it. With the block's own
``port_block`` this window contains every edge at which the two sides could
disagree about the clock, so no word or beat is taken twice or lost.

Test mode
~~~~~~~~~

``test_mode`` forces both source gates off and opens the ``scan_clk`` input of
the OR. The test enables of the two source gates are tied low, so neither
``clk_pll`` nor ``clk_cnv`` reaches a scan chain in shift mode, even while both
keep toggling. ``scan_en`` drives only the test enables of the root gates after
the OR, which turns every branch on during shift. ``test_mode`` and ``scan_en``
are 0 in functional operation and are held there by case analysis in the full
and economy timing modes.

Resets
------

The block has one reset input, ``rst_n``, and the soft reset of the
configuration register. What each does:

===============================  ==============================================
Event                            Effect
===============================  ==============================================
rst_n falls                      Every flop of the switch is cleared
                                 asynchronously, so both source gates
                                 turn off and ``clk_rx`` stops at once.
                                 ``rst_rx_n`` falls with it, and ``in_ready``
                                 and ``out_valid`` are forced low without a
                                 register. ``clk_sel_ack`` is cleared to 0.
rst_n rises                      Both phases are 0, so the ``clk_cnv`` side
                                 holds the token. Each side samples ``clk_sel``
                                 through its two flops, so it can start on its
                                 third edge. The ``clk_cnv`` side turns its
                                 gate on if ``clk_sel`` selects ``clk_cnv`` and
                                 it still holds the token. The ``clk_pll`` side
                                 turns its gate on if ``clk_sel`` selects
                                 ``clk_pll`` and it has not seen the
                                 ``clk_cnv`` side on, and takes the token by
                                 toggling its phase on the same edge. Neither
                                 waits for the other's clock, so a stopped
                                 source cannot hold back a start on the other,
                                 and ``clk_sel_ack`` shows the source that
                                 starts. The two decide apart, so only one
                                 starts if ``clk_sel`` holds its value from
                                 before ``rst_n`` rises until the other side
                                 has sampled the start. That takes at most
                                 3 x 2441.4 + 813.8 ps (within 8.2 ns) with
                                 ``clk_cnv`` selected and
                                 3 x 813.8 + 2441.4 ps (within 4.9 ns) with
                                 ``clk_pll`` selected, from ``rst_n`` rising
                                 or the selected source's first edge,
                                 whichever is later. A change within that
                                 time can turn both gates on, and a change
                                 after it is an ordinary request.
clk_rx starts                    ``rst_rx_n`` rises after two ``clk_rx`` edges
                                 and ``dp_rst`` and ``cfg_rst`` stay asserted
                                 four cycles more. Every root gate is forced on
                                 meanwhile, so every register sees at least
                                 five edges of synchronous reset.
                                 ``in_ready`` and ``out_valid`` come from their
                                 registers once ``dp_rst`` has fallen.
soft reset word taken            ``dp_rst`` is asserted for four cycles. The
                                 scope is given under Soft reset. ``in_ready``
                                 is low while ``dp_rst`` is asserted, and the
                                 output unit goes on delivering its beats.
===============================  ==============================================

In mid-traffic, ``rst_n`` ends every transfer at once. A word or beat was
either taken on the last ``clk_rx`` edge before the reset or not at all. The
buffer contents, the pointer queue and the output FIFO are lost, and a
codeword whose beats were leaving gets no last beat. Input that arrives after
the reset starts a new symbol at index 0. A sender must therefore resume at a
symbol boundary, because the rest of a symbol would be taken as a short
symbol whose start indices no longer match its subcarriers.

A reset that arrives while ``clk_rx`` is stopped in the middle of a switch
behaves in the same way. Every flop of both sides is cleared without a
clock edge, and the switch starts again as after any ``rst_n``. The datapath
is reset synchronously once that clock runs.

Every register apart from the switch's and the reset synchronizers' flops
uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous
one. No register of the datapath therefore changes while ``clk_rx`` is
stopped, and the ports stay low only because of the unregistered forcing.

Input stream (interface contract)
---------------------------------

=========  ===================  ==============================================
in_type    Name                 in_data
=========  ===================  ==============================================
0          subcarrier           [9:0] I, [19:10] Q (two's complement),
                                [23:20] reliability r (0 to 15),
                                [25:24] class, [31:26] ignored
1          end of symbol        ignored; follows the symbol's last subcarrier
2          configuration word   see Configuration packets
3          reserved             accepted and dropped
=========  ===================  ==============================================

Subcarrier classes: 0 data, 1 PLC, 2 and 3 pilot or excluded. Every
subcarrier of a symbol is sent, in ascending subcarrier index, the first one
having index 0. A symbol holds at most 7,680 subcarriers. An end of symbol
with no subcarrier before it is dropped.

Symbol buffer (interface contract)
----------------------------------

The buffer holds 2,048 words of 128 bits in eight banks. Word ``w`` (11 bits)
lies in bank ``w[2:0]`` at row ``w[10:3]``. Word pointers carry a wrap bit
above the 11 address bits (12 bits in all), so that a full buffer and an empty
one differ.

A word holds five subcarrier slots. Slot ``p`` (0 to 4) occupies bits
``[25p+24:25p]`` as ``{flag, r[3:0], Q[9:0], I[9:0]}``. Bits [127:125] are 0.
``flag`` is 1 for class 1, 2 and 3 and for the padding slots of a symbol's last
word. Every symbol starts in a new word, so a symbol's base is a word pointer,
and subcarrier ``i`` of the symbol lies in word ``base + i / 5``, slot
``i mod 5``.

A flagged slot of class 1, 2 or 3 holds, in place of its point, the place of
the last data-class subcarrier before it in the symbol. Bit 14 is 1 if there
is one, bits [13:3] are its word and bits [2:0] its slot, and bits [23:15] are
0. A padding slot is 0 below its flag.

Configuration packets (interface contract)
------------------------------------------

A packet is a header word followed by ``count`` payload words, all with
``in_type`` 2.

==========  ==============================================================
Header bit  Field
==========  ==============================================================
[31:28]     opcode
[27:16]     address
[15:0]      count of payload words
==========  ==============================================================

======  ====================  ===============================================
Opcode  Operation             Payload
======  ====================  ===============================================
1       register write        one word, written to register ``address``
2       table write           ``count`` words; ``address[9:8]`` is the profile,
                              ``address[7:0]`` the first row; payload word
                              ``j`` fills quarter ``j mod 4`` of row
                              ``first + j / 4``
3       status request        none; a configuration status packet is sent
other   none                  the payload words are skipped and counted as
                              configuration errors
======  ====================  ===============================================

A table row holds the bit loading of 32 subcarriers. Quarter ``q`` of row
``n`` holds subcarriers ``32n + 8q + k`` (k = 0 to 7) at bits ``[4k+3:4k]``
of the payload word, and at bits ``[32q+4k+3:32q+4k]`` of the SRAM row. A
bit-loading code ``b`` of 1 to 6 gives ``b`` bits per dimension (QPSK to
4096-QAM). Codes 0 and 7 to 15 carry no data: the subcarrier gives no LLR.

Registers
~~~~~~~~~

========  ========  =========  ==============================================
Register  Bits      Reset      Function
========  ========  =========  ==============================================
0         [3:0]     0          subscription mask, bit p for profile p (A = 0)
0         [5:4]     0          NCP modulation: 0 QPSK, 1 16-QAM, 2 64-QAM,
                               3 taken as QPSK
0         [11:8]    8          iteration limit of the decoder, 0 taken as 1
0         [12]      1          PLC decoding enable
0         [31]      0          soft reset, self-clearing, reads as 0
1         any       none       a write restarts PLC codeword alignment
========  ========  =========  ==============================================

A write to any other register number is counted as a configuration error.

Soft reset
~~~~~~~~~~

A soft reset acts when its configuration word is taken, that is when every
earlier subcarrier has been released. It clears the writer's pointers, the
decoder's NCP state, symbol counter and discard counter, the pointer queue and
the extractor. It keeps the input port register, the configuration unit, the
bit-loading tables, the PLC path (gather store, PLC decoding and PLC
messages) and the output unit, which delivers every beat it holds. A codeword
that is open across a symbol boundary when the soft reset acts gets no
further beat, so its last beat never comes; the LDPC decoder drops a codeword
whose next first beat arrives before its last.

Configuration in stream order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration word is taken from the input only when every subcarrier that
entered before it has been released by the buffer (see Release), so a packet
applies to all subcarriers after it and to none before it. Until then
``in_ready`` is low. A codeword that runs into the next symbol has its part in
the earlier symbol demapped before it waits for the next symbol's pointers, so
the wait never depends on data behind the packet. A configuration word that
arrives after at least one subcarrier of a symbol and before its end of symbol
is dropped and counted as a configuration error. The subscription mask is
recorded with each symbol at its first subcarrier.

Output stream (interface contract)
----------------------------------

``out_tag[15:14]`` gives the beat kind.

====  ======================  ===============================================
Kind  Beat                    Fields
====  ======================  ===============================================
0     codeword LLRs           out_llr[5j+4:5j] is LLR j (j = 0 first), two's
                              complement, -15 to +15, unused fields 0.
                              out_tag: [13] first beat of the codeword,
                              [12] last beat, [11:10] profile, [9] truncated,
                              [8:6] start symbol number mod 8,
                              [5:0] number of valid LLRs (1 to 40)
1     PLC message             two beats; beat 0 carries information bits 0 to
                              143 at out_llr[143:0], beat 1 bits 144 to 287;
                              out_tag: [13] first, [12] last, [11] converged,
                              [10:0] PLC codeword number mod 2048
2     symbol status           one beat per symbol, out_tag[13:12] = 3;
                              out_llr: [7:0] symbol number, [8] discarded,
                              [9] CRC good, [10] all NCP codewords converged,
                              [14:11] data message blocks, [18:15] codewords
                              queued, [34:19] decoder iterations,
                              [50:35] pointer cycles, [66:51] discarded
                              symbols so far (all counts saturate)
3     configuration status    one beat per status request, out_tag[13:12] = 3;
                              out_llr: [31:0] register 0, [47:32]
                              configuration errors, [63:48] table words
                              written (both saturate)
====  ======================  ===============================================

A positive LLR means that the bit is more likely 0. Every codeword starts in a
new beat. Beats of one kind leave in order; beats of different kinds may
interleave.

Demapping (interface contract)
------------------------------

Each dimension (I, then Q) of a subcarrier with ``k`` bits per dimension is
demapped separately. With ``d = 2^(9-k)`` and ``y`` the 10-bit input:

- ``L0 = y``
- ``Lj = 2^(k-j) * d - |L(j-1)|`` for j = 1 to k-1

and the output LLR of bit j is ``sat(floor(Lj * r / d))``, where ``sat`` clips
to -15 to +15 and the floor is an arithmetic right shift by ``9 - k``. The
LLRs of a subcarrier leave in the order I0 .. I(k-1), Q0 .. Q(k-1). The
transmitter's Gray mapping is the one for which the noiseless point of each
bit pattern gives LLR signs that match the bits (positive for 0). Noiseless
points lie at odd multiples of ``d``.

FEC of the NCP and the PLC
--------------------------

Both codes derive from the rate 3/5 (480,288) mother code of the DOCSIS 3.1
Physical Layer Specification (its section on the FEC of the PLC), with a
lifting factor of 48 and the base matrix below. An entry ``s`` stands for the
48 x 48 identity cyclically shifted so that row ``r`` of the block has its 1 in
column ``(r + s) mod 48``; ``-`` is a zero block.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Row    0   1   2   3   4   5   6   7   8   9
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0      16  1   28  9   40  38  16  -   -   -
1      28  42  36  11  39  9   8   38  -   -
2      5   2   18  16  25  47  -   2   19  -
3      18  18  40  18  0   34  -   -   7   32
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Codeword bits ``c0 .. c479`` are the information bits ``c0 .. c287`` followed
by the parity bits ``c288 .. c479``.

- PLC: 288 information bits. Bits ``c48 .. c95`` and ``c384 .. c431`` are
  punctured; the other 384 are sent in ascending order.
- NCP: one 48-bit message block per codeword, message bit 47 as ``c0``.
  Bits ``c48 .. c287`` are shortened (zero, not sent) and ``c384 .. c431``
  punctured, so 192 bits are sent: ``c0 .. c47``, ``c288 .. c383``,
  ``c432 .. c479``. The NCP shortening and puncturing pattern could not be
  read from the material at hand and is assumed here.

The decoder gives shortened bits the LLR +15 and punctured bits 0.

NCP field (interface contract)
------------------------------

The NCP field lies at the top of the symbol. Its bits are carried by the
data-class subcarriers (flag 0) taken in descending index from the symbol's
highest one, each with ``2m`` bits at the NCP modulation (m = 1, 2 or 3 bits
per dimension). NCP codeword 0 takes the first 192 bits, codeword 1 the
next, and so on. The field holds 1 to 6 data message blocks and then the CRC
block. The NCP field start is the index of the lowest subcarrier that carries
a bit of the CRC block.

========  ====================================================================
Bits      Data message block field
========  ====================================================================
[47:44]   profile ID; 0 to 3 are profiles A to D, others are never subscribed
[43]      Z, zero-bit-loaded codeword, never subscribed
[42]      C, data profile update (not used)
[41]      reserved
[40]      L, last data message block of the field
[39]      T, profile toggle (not used)
[38:29]   reserved
[28:16]   start subcarrier index of the codeword in this symbol
[15:0]    reserved
========  ====================================================================

The CRC block carries the CRC-24 in bits [47:24] and zero in [23:0]. Bits
[23:0] of the CRC block are not checked. The CRC is computed over the data
message blocks in field order, bit 47 first, with the generator
x^24 + x^23 + x^6 + x^5 + x + 1, register preset to all ones and no final
inversion. The data blocks are read until one has L = 1 or six have been read;
the next codeword is the CRC block. A codeword that does not converge does not
end the field: L comes from its hard decisions, and the CRC is checked and
reported as usual.

A symbol is discarded when a codeword of its NCP field does not converge
within the iteration limit or the CRC does not match. A discarded symbol
queues no codeword and is counted.

Codewords
~~~~~~~~~

Data message block ``i`` describes a codeword that occupies subcarriers from
its start index up to, but not including, the start of block ``i+1``, or the
NCP field start for the last block. Subcarriers with flag 1 and those whose
bit-loading code carries no data give no LLR. A codeword holds at most 16,200
bits: the bits of its subcarriers beyond that are padding and dropped.

The last codeword of a symbol continues into the next symbol when it has
fewer than 16,200 bits at the NCP field start. It then continues at index 0
of the next symbol up to that symbol's first start index, or to 16,200 bits.
If the next symbol is discarded, the codeword ends where it is and its last
beat is marked truncated. Only codewords whose profile is subscribed in the
mask recorded with their start symbol, and whose Z bit is 0, are extracted.

Decoder algorithm (interface contract)
--------------------------------------

Layered offset min-sum, rows of the base matrix in order 0 to 3, the 48 check
nodes of a layer together. Posterior LLRs are held in 7 bits (saturated to
-63 to +63) and check messages in 5 bits (-15 to +15).

For each check node of a layer: ``q = sat7(P - R_old)`` for each connected
variable; ``m1`` and ``m2`` are the two smallest ``|q|`` (the first position
wins a tie) and ``s`` the product of signs (a zero counts as positive);
``R_new = sign * sat5(max(m - 1, 0))`` where m is ``m2`` for the position of
``m1`` and ``m1`` elsewhere; ``P = sat7(q + R_new)``. Check messages start at 0.
After each full iteration the hard decisions (P < 0 gives 1) are checked
against all 192 parity checks; decoding stops when all hold, or after the
iteration limit. The codeword converged if the last check held. The
information bits are the hard decisions of ``c0 .. c287``.

PLC
~~~

PLC subcarriers (class 1) are demapped as 16-QAM (k = 2) with their
reliability and gathered 96 to a codeword (384 bits) in arrival order. After
reset or a write to register 1, the next PLC subcarrier starts a codeword.
Each decoded codeword leaves as a PLC message when PLC decoding is enabled.
NCP work has priority over PLC work on the decoder engine, so a waiting symbol
job is taken before a complete PLC codeword. A PLC decode that is running when
a symbol job arrives finishes first. The one exception keeps the pointer
budget: at an iteration limit of 8 or less, once 440 cycles have passed since
the waiting symbol's last subcarrier, the PLC decode is abandoned, and its
codeword is decoded again from its store when the engine is next free.

The gather has two codeword stores, one being decoded and one filling. The
channel carries at most 16 PLC subcarriers a symbol (8K FFT), so a codeword
fills in six symbols at the least. While both stores hold codewords whose
messages have not left, the writer holds the first subcarrier of the next
codeword at the input, with ``in_ready`` low, until a store is free. It also
holds that subcarrier while an earlier PLC subcarrier is still in the
gather's five-cycle pipeline, so the store it needs is known. The writer
finds the first subcarrier by counting PLC subcarriers modulo 96, as the
gather does. No PLC codeword is dropped, at any density or symbol rate.

Release
-------

The writer owns the release pointer ``R``. The earliest of these word
pointers, counted from ``R``, becomes the next ``R``:

- the end word of the latest symbol whose NCP handling is complete,
- the start word of the oldest pointer queue entry, when the queue is not
  empty,
- the word that the extractor holds, when it holds one.

The writer accepts a subcarrier only when the word it fills is free, that is
when fewer than 2,048 words lie between ``R`` and its write pointer.

Buffer and tables
-----------------

==================  ===============================  ==========================
Memory              Organization                     Capacity
==================  ===============================  ==========================
Symbol buffer       8 banks of 256 x 128 bits        2,048 words x 5 = 10,240
                                                     slots, 1.33 symbols of
                                                     7,680 subcarriers
Bit-loading tables  4 tables of 256 x 128 bits, one  256 x 32 = 8,192 entries
                    for each profile                 per profile, one for each
                                                     subcarrier of an 8K FFT
==================  ===============================  ==========================

Each SRAM wrapper registers the macro's inputs beside it and gates the macro's
clock, so a macro is clocked only in the cycles in which it is accessed. The
macro's Liberty is typical-only, and its paths carry a 10% derate.

Reads in flight
~~~~~~~~~~~~~~~

A buffer read delivers its word four cycles after the request is taken, and
the lanes use ``LANES`` / 5 words a cycle. To keep the lanes busy, the read
scheduler keeps ceil(4 x ``LANES`` / 5) + 1 reads in flight and a return queue
of the same depth. The extra read covers the word that the lanes are using.

=====  ===============  ===========================================
LANES  Reads in flight  Cycles for a symbol of 7,680 subcarriers
=====  ===============  ===========================================
1      2                7,680
2      3                3,840
3      4                2,560
=====  ===============  ===========================================

A bit-loading row covers 32 subcarriers and arrives three cycles after its
request. The first row of a codeword is requested as its entry leaves the
pointer queue, and each later row while the lanes still work on the one
before (32 / ``LANES`` cycles), so a profile change does not stop the lanes.

The decoder's reader walks the NCP field from the top down. It keeps up to
three words read or in flight, so that while it has room a word arrives at
least every two cycles. Within a word it steps from one data-class slot to
the next in a cycle. A word whose slot 0 is flagged names, in that slot, the
place where the walk goes on. If that place lies below the next word, the
reader turns its reads there as the word returns and drops the reads already
in flight.

Economy margin
~~~~~~~~~~~~~~

The writer never overwrites a word that has not been released. It stops the
input instead, and the budgets below keep that from happening at the real
rate.

An 8K symbol N of 7,680 subcarriers fills 1,536 words, which leaves
2,048 - 1,536 = 512 words (2,560 slots) for symbol N+1 before the writer
reaches N's first word. In economy the input brings at most one subcarrier per
two ``clk_cnv`` cycles, so these slots last at least 2,560 x 2 = 5,120 cycles.
N's pointers are queued within 5,000 cycles of its last subcarrier. By then at
most 2,500 subcarriers of N+1 are stored and 12 words are still free, enough
for another 120 cycles of input. From that point the words that no subscribed
codeword needs are released at once, and the others are released word by word
as the extractor consumes them, at ``LANES`` subcarriers a cycle against one
subcarrier every two cycles at the input. The extractor's first word is
consumed within a few tens of cycles (a table row in three cycles, buffer words
in four, the demapper pipeline), well within 120, so the input does not stop
even when every codeword of N is subscribed.

In full rate the input brings at most one subcarrier per six ``clk_pll``
cycles, and the same 2,560 slots last 15,360 cycles, three times the pointer
budget.

Release word by word also serves a codeword that needs much of the next
symbol. A 16-QAM codeword of 16,200 bits takes 4,050 subcarriers and may
continue 3,950 subcarriers into symbol N+1. Its part in N is released as it is
demapped, and its part in N+1 is released behind the extractor once N+1's
pointers arrive, as in any other symbol.

Configuration hold
~~~~~~~~~~~~~~~~~~

A configuration word that follows symbol N is taken when the release pointer
has reached the writer's pointer. That needs N's NCP handling, within 5,000
cycles of its last subcarrier, and the extraction of N's subscribed codewords,
within 7,680 / ``LANES`` cycles. The hold therefore lasts at most
5,000 + 7,680 / ``LANES`` cycles after the last subcarrier, 8,840 at two lanes
(7.2 us in full rate and 21.6 us in economy). When the input has run faster
than the real rate, older symbols may still wait for extraction, and the hold
can reach 5,000 + 10,240 / ``LANES`` cycles with a full buffer. Output
back-pressure lengthens it further.

The hold cannot deadlock. Everything that it waits for lies ahead of the
packet. The decoder needs only N's own words, which are stored. The extractor
needs only N's words for every entry of N except the last codeword, which may
continue into N+1. That codeword's part in N is demapped and sent first, up to
the NCP field, and while it waits for N+1's pointers the extractor holds no
word of N. The end word that it reports on ``ext_hold_word`` for an open
codeword is the word at which the codeword continues, the base of N+1, which
is also N's end word. The release pointer thus reaches the writer's pointer,
the packet is taken and N+1 follows it. The continuation in N+1 lies after
the packet and is demapped with the configuration that the packet set.

Unit interfaces (interface contract)
------------------------------------

All units run on ``clk_rx`` or on a root-gated branch of it (``gclk_*``).
Signals between units are named ``source_what``; each comes from a register
or from a register through at most a few gates.

Gated branches: ``ncp``, ``ext``, ``out`` and ``tab``. Each unit drives a
request (``*_req``) into ``u_clk``, which registers it into the gate's
enable; ``on_*`` is that enable register. The branch gets a clock edge at the
end of every cycle in which ``on_*`` is 1. A gated unit qualifies every valid
or ready that it drives to another unit with its ``on_*``. While the datapath
reset is asserted all enables are forced on, so every branch sees the reset.

Resets: ``rst_rx_n`` is asserted asynchronously with ``rst_n`` and released
two ``clk_rx`` edges after it. ``dp_rst`` (active high, synchronous) is
asserted while ``rst_rx_n`` is low, for four cycles after it rises, and for
four cycles after a soft reset. ``cfg_rst`` is the same without the soft
reset. ``in_ready`` and ``out_valid`` are forced low, without a register, while
``rst_rx_n`` is low or ``port_block`` is high.

Writer to decoder, symbol job (clk_rx):

=================  =====  ==================================================
Signal             Width  Meaning
=================  =====  ==================================================
writer_sym_valid   1      a stored symbol waits for NCP decoding
writer_sym_base    12     its base word pointer
writer_sym_nsc     13     its number of subcarriers
writer_sym_mask    4      subscription mask recorded at its first subcarrier
ncp_sym_ready      1      the decoder takes the job
=================  =====  ==================================================

Writer to decoder, PLC tap (clk_rx, no back-pressure):
``writer_plc_valid``, ``writer_plc_sc[23:0]`` (``{r, Q, I}``).

Buffer read ports (``u_bank``, clk_rx): the decoder (``ncp_rd_*``) and the
extractor (``ext_rd_*``) each drive ``req`` and ``word[10:0]`` and receive
``bank_*_rd_ready``; a request is taken in a cycle in which req and ready are
both high, and its data arrives on ``bank_*_rd_valid`` and
``bank_*_rd_data[127:0]`` exactly four cycles later. The writer's
``writer_wr_req``, ``writer_wr_word[10:0]`` and ``writer_wr_data[127:0]`` are
always taken. ``writer_wr_bank[7:0]`` is high for bank ``writer_wr_word[2:0]``
in the cycle of ``writer_wr_req`` and 0 otherwise, and ``writer_wr_data`` is
only valid in that cycle, because the writer packs the next word in the same
register. Priority on a bank: writer, then decoder, then extractor. The
extractor's read return runs on ``gclk_ext``, which has an edge in every cycle
from a request to its data, because the extractor stays busy while a read is
in flight.

Pointer queue (``u_ncp`` to ``u_extract``): ``ncp_pq_valid``,
``ncp_pq_entry[51:0]``, ``ext_pq_pop``. An entry leaves in a cycle with valid
and pop both high.

==========  ===============================================================
Bits        Pointer queue entry field
==========  ===============================================================
[51]        kind: 0 codeword, 1 continuation of the previous codeword
[50:49]     profile
[48:37]     start word pointer
[36:34]     start slot
[33:22]     end word pointer (exclusive end, with the slot below)
[21:19]     end slot
[18:6]      subcarrier index of the start slot
[5]         last codeword of its symbol (may continue)
[4]         truncated: the continuation's symbol was discarded
[3:1]       start symbol number mod 8
[0]         reserved, 0
==========  ===============================================================

A continuation entry is queued first among the entries of a symbol when the
previous symbol's last codeword was subscribed. Its start is the symbol's
base, its end the symbol's first start index (equal to the start when the
codeword ends exactly at the earlier symbol's NCP field), and it is marked
truncated when the symbol is discarded. An extractor that is not holding a
codeword open drops a continuation entry.

Release inputs of the writer: ``ncp_done_word[11:0]`` (end word of the latest
symbol whose entries are all queued), ``ncp_pq_low_valid`` and
``ncp_pq_low_word[11:0]`` (start word of the oldest queued entry),
``ext_hold_valid`` and ``ext_hold_word[11:0]`` (the lowest word that the
extractor still needs, including an open codeword's end word). Each is
derived from registers that move on the same edge, so the earliest of them is
never ahead of a codeword in transit between queue and extractor.

Bit-loading reads (``u_extract`` to ``u_bitload``): ``ext_bl_req``,
``ext_bl_profile[1:0]``, ``ext_bl_row[7:0]``; data on ``bitload_rd_valid``
and ``bitload_rd_data[127:0]`` exactly three cycles after the request. A read
always wins; a table row write from the configuration unit waits in the write
assembly register until no read is in progress, and a read in that window
returns the row as it was before the write.

Table words (``u_cfg`` to ``u_bitload``): ``cfg_tab_valid``,
``cfg_tab_profile[1:0]``, ``cfg_tab_row[7:0]``, ``cfg_tab_quarter[1:0]``,
``cfg_tab_word[31:0]``. ``u_bitload`` writes the row when quarter 3 arrives.

Output sources into ``u_out``, each ``valid``, ``data[199:0]``, ``tag[15:0]``
and ``ready``: ``ext_beat_*`` (kind 0), ``ncp_pkt_*`` (kinds 1 and 2),
``cfg_stat_*`` (kind 3).

Configuration words (``u_writer`` to ``u_cfg``): ``writer_cfg_valid``,
``writer_cfg_word[31:0]``, ``cfg_word_ready``. Register outputs of ``u_cfg``:
``cfg_sub_mask[3:0]``, ``cfg_ncp_mod[1:0]``, ``cfg_max_iter[3:0]``,
``cfg_plc_enable``, ``cfg_plc_restart`` (one-cycle pulse),
``cfg_soft_reset`` (one-cycle pulse). The writer reports a configuration word
dropped inside a symbol on ``writer_cfg_drop`` (one-cycle pulse), which
``u_cfg`` counts as a configuration error.

Decoder budgets
---------------

Pointer budget
~~~~~~~~~~~~~~

The NCP field lies at the top of the symbol, so the decoder starts on symbol N
only after its end of symbol. The budget runs from N's last subcarrier to the
cycle in which N's NCP handling is complete, at most 5,000 ``clk_rx`` cycles in
either mode. Its reason is the economy margin above. The control's pointer
count measures this time and reports it in the status beat.

The worst field has six data blocks and the CRC block, seven codewords at
QPSK, each running to the iteration limit ``I``. The bounds below hold when
no other symbol job waits ahead of N, the end of symbol follows the last
subcarrier at once, ``out_ready`` is high, and the pointer queue holds no
entries older than symbol N-1, so it has room for N's seven.

==========  ============  ======================================================
Term        Cycles        Bound
==========  ============  ======================================================
c_wait      446           from the last subcarrier until the control takes the
                          job. Three cycles with the control idle. A PLC decode
                          is preempted once the job has waited 440 cycles (at
                          limits up to 8). If the decode ends in that cycle
                          instead, its two beats go first, with at most one wake
                          of the output branch and one round-robin turn
c_start     16            the reader's start, a division by 5 (13 cycles) and
                          the handshake. No read is in flight, because the
                          reader's reads stop once it holds three words, long
                          before each decode ends
c_fetch     5             the first buffer word of the field, four cycles of
                          read latency and the capture
c_rd        103           one codeword: 96 subcarriers examined at one a cycle,
                          then the demapper, the column load and the result.
                          The reads bring a word in two cycles at the most,
                          ahead of the five cycles that a full word takes
c_it        62            one iteration, two passes over 31 circulants (7, 8, 8
                          and 8), issued without a bubble
c_chk       7             the engine's four pipeline stages and the parity
                          check, drained after the last iteration
c_end       116           the CRC result (its 48 cycles ran during the CRC
                          block) and two control cycles, then the entry walk: a
                          division by 5 (14 cycles) and 16 cycles for each of
                          the six data blocks
c_skip      5 R + 1.3 S   other subcarriers (pilot, excluded or PLC) in the
                          field's span. One inside a word costs nothing, since
                          the walk steps to the word's next data-class slot at
                          once. Each run of them that fills a whole buffer word
                          costs at most 5 cycles, the read latency of the word
                          that the run's place names (R runs). Each word that
                          holds a single subcarrier of the field adds the wait
                          for the next word, since at most three words are in
                          flight against five cycles from request to capture:
                          1.3 cycles a word in ``pointer_skip_sparse`` (S
                          words). The 1.3 is measured on that case, not
                          bounded
c_bank      1 + c_skip/4  reads refused for a write of the writer. The writer
                          writes at most one word in five cycles. A refusal
                          delays the walk only at the field's first word and
                          while the walk waits for a word
==========  ============  ======================================================

The worst pointer time is::

    T_ptr = c_wait + c_start + c_fetch + 7 x (c_rd + I x c_it + c_chk)
            + c_end + c_skip + c_bank

At the reset limit of 8 this is 446 + 16 + 5 + 7 x 606 + 116 + 1 = 4,826
cycles plus 1.25 x c_skip, a margin of 174 cycles for a field whose span
holds no whole word of other subcarriers and no word with a single field
subcarrier. The length of a run does not enter, since a run of any length
costs at most 5 cycles. The budget holds for 5 R + 1.3 S up to 139, for
example 27 separate runs that each fill a word, such as excluded bands, in
the span of one field, or about 100 words with a single field subcarrier.
It is missed beyond that: ``pointer_skip_sparse``, whose 672 field
subcarriers each have a word of their own (``make check-pointer-sparse``),
takes 5,695 cycles. Every further
iteration adds 7 x 62 = 434 cycles. With PLC decoding on, the largest limit
that keeps the budget, ``I_max``, is therefore 8, and above 8 a PLC decode is
never preempted. With PLC decoding off, c_wait is 3 and T_ptr at 9 is 4,817,
so ``I_max`` is 9. A larger limit is accepted but voids the budget, and the
writer then stops the input rather than overwrite.

Without input during the decode, c_bank is 0. The ``pointer_worst`` case of
``make check-pointer-cycles`` holds each symbol until the one before is done,
ends a PLC codeword at 8 iterations 0 to 300 subcarriers before each
symbol's end and spans up to 51 single PLC subcarriers in its fields. It
reports 4,820 cycles against its bound of 4,827.

Engine cycles at idle
~~~~~~~~~~~~~~~~~~~~~

At full load the extractor (about 20,000 cells), the output unit (3,000) and
the tables (800) are clocked for about 5,500 cycles of each symbol at one
lane: (20,000 + 3,000 + 800) x 5,500 = 131 M cell-cycles. Call this energy
E_load. The decoder (about 18,000 cells) does the same work in both runs, D
engine cycles a symbol, with energy E_dec. Leakage L, the clock root C and
the always-on logic A (writer, configuration unit, bank select, ``u_clk``) are
also the same in both runs. Then

- idle = L + C + A + E_dec
- full = idle + E_load

and the target idle <= 0.15 x full gives::

    E_dec <= 0.15 / 0.85 x E_load - (L + C + A) = 0.176 x E_load - (L + C + A)

In cell-cycles, with L, C and A taken as zero, D <= 0.176 x 131 M / 18,000 =
1,280. That ceiling is far above the measured limit below, because the cell
count overstates what the extractor clocks at full load.

The limit is set from the idle-power script at SS, which measures L, C and A
on the idle run and the decoder's energy per engine cycle. The status beats
report the decoder iterations of each symbol: the iterations of all its NCP
codewords, the CRC block included, added up. An iteration takes 62 engine
cycles and a codeword 4 more.

The idle workload has at most seven NCP codewords a symbol and no errors in
its NCP fields. Early stop ends each codeword at the first iteration whose check
holds, usually the first, so at idle D is about 7 x (c_rd + c_it) plus a
sixth of a PLC codeword (an 8K symbol carries 16 PLC subcarriers, and a PLC
codeword takes 96). With the circulant schedule above that is about
7 x 108 + 18 = 774 cycles, below the ceiling but not by much, and a second
iteration would exceed it. A wider engine clocks more cells for fewer cycles,
so its energy per iteration changes little, while the clock and control cost
per cycle falls with the cycle count. The iteration limit bounds only the
failing case, which the idle workload does not contain. Configuration
registers are clocked only on configuration writes, so they add nothing to A.

The first measurement (run 14, ``make idle-power`` on the final netlist)
departed from this budget: idle was 88.9% of full load at SS. The RTL clocked
the PLC gather's storage (4,103 flip-flops, 4.6 mW), the pointer queue, the
buffer banks' input registers, the writer, the bank select and the
configuration registers from the always-on branch of ``clk_rx`` in every
cycle, and E_load was only 1.78 mW (16.01 against 14.23 mW of standard
cells), because the extractor's cycles are gated tightly. The budget below
is therefore built from run 14's figures and the Liberty at SS.

Idle power budget
~~~~~~~~~~~~~~~~~

The allowance at idle is 0.15 / 0.85 of what full load adds to idle, taken
from each run's own full load. Release 1.2's full load adds 1.973 mW at SS,
which allows 0.348 mW. The decoder and the writer do the same work in both
runs, so their savings lower idle and full load alike and leave the
allowance where it is. Savings that only full load sees (the extractor,
packer, output and table branches and their logic) lower the allowance by
0.176 of what they save. The budget at SS is:

====================================================  ========  ==============================================================
Share of idle power at SS                             Budget    Derivation
====================================================  ========  ==============================================================
Standard-cell leakage                                 0.09 mW   storage in the SRAM flavour, the rest RVT where slack allows,
                                                                and a smaller decoder
Clock root, trunks and always-on registers            0.06 mW   the source gates, the OR, the trunks to the root and unit
                                                                gates and the always-on registers' branch
Gated trees while their groups work                   0.04 mW   the root and unit gates and every clock buffer below them
Decoder                                               0.06 mW   the engine's energy per cycle times D, with the decoder's
                                                                unnamed logic
Writer and banks                                      0.06 mW   one subcarrier every six cycles into the writer, one buffer
                                                                word every 30 cycles
Total                                                 0.31 mW
====================================================  ========  ==============================================================

The first budget (0.32 mW in four rows: leakage 0.12, clock 0.07, decoder
bursts 0.08, writer 0.05) was set from run 14 against an allowance that
assumed 1.8 mW of full load. It counted only the decoder's named cells in
the decoder row, and held the whole clock tree, gated branches included, to
0.07 mW.

The figures per cell come from the Liberty at SS (0.63 V, 100 C). An
``SDFHx1`` leaks 3.7 nW in RVT, 25.3 nW in LVT, 162 nW in SLVT and 0.8 nW in
the SRAM flavour, and a ``BUFx2`` 1.9, 12.9, 82 and 0.4 nW. An always-clocked
flip-flop takes about 1.1 uW, from run 14's PLC gather (4.6 mW for 4,103
flip-flops). Run 14 had 0.365 mW of standard-cell leakage, 0.18 mW of it in
LVT cells, mostly the repair buffers. The leakage row therefore leaves
almost nothing for LVT and SLVT, and it sets their real allowance, not the
28% SLVT cap. The tree's leaf buffers are LVT or RVT, never SLVT.

Decoder cycle limit
~~~~~~~~~~~~~~~~~~~

The decoder row sets the limit on engine cycles a symbol. With P_dec the
decoder's dynamic power while the engine runs, measured on the idle run as
its average power times 50,304 / D, the row gives
D_max = 0.06 mW x 50,304 / P_dec (0.08 mW under the first budget). The bench counts each symbol's engine
cycles from its status beat, at most 66 an iteration (62, and 4 a codeword
of at least one iteration), and prints the worst symbol as ``FIGURE
decoder_cycles``. The idle-power check derives D_max from its own
measurement of the decoder row at SS and fails when the idle run's worst
symbol exceeds it. The limit and the cycles are recorded with each
measurement (runs 15 onwards).

Power and workloads
-------------------

Idle means that the NCP and PLC of every symbol are decoded and no codeword is
subscribed. Standard-cell power at idle must be at most 15% of that at full
load, judged at SS (0.63 V, 100 C). SRAM power is not part of the ratio.

Both are measured at the channel's real rate, because leakage and the
always-on logic do not scale with traffic. The runs are:

==========  ===================================================================
Run         Input
==========  ===================================================================
workload    back-to-back 8K symbols with the shortest cyclic prefix, one every
            (8,192 + 192) x 6 = 50,304 ``clk_pll`` cycles, all four profiles
            subscribed at 4096-QAM with codewords of mixed sizes, some spanning
            symbols, and moving pilots, which gives the activity for power
            and IR drop
idle        the same input with the subscription mask at 0
throughput  a subcarrier every cycle, for ``extract_cycles`` only
==========  ===================================================================

At the real rate the extractor works about 5,500 of 50,304 cycles (11%) at
one lane, so the decoder's energy per symbol and leakage decide the ratio. Power
is reported at SS and TT. Leakage at SS is several times that at TT, so only
the SS result is held to the target.

Root gates are enabled by work present, not by the subscription: a symbol
being stored, a pointer queue, lane, return queue or output FIFO that is not
empty, a table being written. At idle the extractor, packer, output FIFO and
tables are therefore off between bursts. The writer's path into the buffer
runs at the sample rate in both runs, because the profiles of a symbol's
codewords are known only after its NCP is decoded, so every symbol is stored.

Every register group that holds state is clocked only in the cycles in which
its next state can change, through a gate of its own: the PLC gather, the
job and pointer queues, the configuration registers, the writer's port,
state, data and word registers, the release pointer, the bank select's read
return, the buffer banks' input registers, the tables' write assembly and,
inside the engine, each posterior column, the check-message memory, the
minimum search, the posterior update and the read, rotate and difference
stage registers. The stage registers load only for a circulant or a channel
load, and the check-message memory only when a layer ends. The PLC gather
has a gate for each of its two codeword stores, open only while that store
shifts or rotates, and the reader writes each column's LLRs in place under a
gate that opens only for a shift. A gate's enable covers a word or
beat offered to the group, a valid flag or pulse that must clear, and every
reset. The always-on branch keeps the clock switch, the reset synchronizers,
the root gates' request registers and the soft-reset pulse, which must clear
in the cycle after it is set. The input port registers are clocked while
``in_valid`` is high or a word leaves them, and the release pointer only
while a candidate changes and for three cycles after, in which it settles.
Gates whose enable is a register of a gated branch hang on the free clock
with the branch's enable in theirs, so that no gate stands behind another.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C, with 5% derate on every cell.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay is measured from the source gates' inputs to every register
and SRAM clock pin, and must stay within 350 ps with a skew within 80 ps in
both functional modes. The first budget, set before any tree existed, gave
31 ps to the source gate, 45 to the OR, 63 to the root gate, 150 to three
buffer levels and 40 to the wire, 329 ps in all. The routed tree of release
1.2 (run 29) sets the budget now. The tree builder trades the trunk against
the buffer levels, so the two are budgeted together, and the rows are those
of the latest root gate's branch (``tab``):

=====================================  ==========  ========
Stage                                  Full rate   Economy
=====================================  ==========  ========
Source gate and OR                     54.5 ps     52.0 ps
Trunk and buffer levels, registers     201.1 ps    201.1 ps
Root gate                              24.7 ps     24.7 ps
Leaf, registers                        42.9 ps     42.9 ps
Register path                          323.2 ps    320.7 ps
Trunk and buffer levels, SRAMs         164.4 ps    164.4 ps
Leaf, SRAM gate, wire and pin          91.9 ps     91.9 ps
SRAM path                              335.5 ps    333.1 ps
=====================================  ==========  ========

The table SRAMs set the margin of the whole tree, 14.5 ps in full rate. A
unit gate in place of a buffer level costs about 13 ps more than the buffer
it replaces, so a branch has at most one gate below its root gate, and a
group under such a gate gets its enable two cycles ahead or through one more
register stage, never through a further gate. Under the ``ncp``, ``ext`` and
``out`` root gates a unit gate leaves 32 ps or more. Under ``tab`` it fits
only for the registers. The clock cells are LVT. The buffer levels of gated
branches stay LVT, and RVT is used only where a trial tree shows the slack.
SRAM clock pins join the register tree after it is built, and the nets that
take SRAM gates get a strong driver, so that the long wires to the gates do
not delay the other branches of those nets.

Paths
~~~~~

==========================  ===================================================
Path                        Budget
==========================  ===================================================
Root-gate enable            813.8 - 1.05 x 350 - 24 - 65 = 357 ps for the
                            enable register's clock-to-Q and a wire of at most
                            20 um, with no logic between them. The register is
                            clocked at the leaves, after the full insertion,
                            and 65 ps is the gate's setup. The gate's own
                            clock arrival (source gate and OR, 76 ps) is taken
                            as zero and is kept as margin.
Input port                  813.8 - 326 - 24 = 464 ps from the pin to the first
                            register in full rate, 2441.4 - 976 - 73 = 1,392 ps
                            in economy
Output port                 813.8 - 366 - 24 = 424 ps from the last register
                            to the pin in full rate, 2441.4 - 1,098 - 73 =
                            1,270 ps in economy
SRAM read                   240 ps clock-to-Q with the 10% derate, leaving
                            about 500 ps for the bank select and the wire to
                            the capture register
Codeword-boundary loop      one cycle, a 15-bit subtract and a zero test
==========================  ===================================================

Port registers lie within 30 ps of the mean clock arrival. The scan pins have
40% (in) and 45% (out) of the mode's period in every mode. ``clk_sel``,
``rst_n`` and ``clk_sel_ack`` are asynchronous and bounded by a maximum delay
of 0.8 ns without clock latency, with no hold check. ``test_mode`` and
``scan_en`` are fixed by case analysis in every mode, each with a comment that
gives its reason.

Floorplan
---------

The core has a height-to-width ratio of 1.3 and is sized so that the
synthesized netlist, with its flip-flops counted as scan cells, and the twelve
SRAMs fill 53% of it::

    width = sqrt((A_cells + 12 x 16.72 x 84) / (0.53 x 1.3)), height = 1.3 x width

The macros take 12 x 1,404.5 = 16,854 um2. The first estimate, a core of
188 um x 244 um (45,872 um2), leaves 0.53 x 45,872 - 16,854 = 7,460 um2 for
standard cells, about 0.15 um2 for each of 50,000 cells.

The netlist at RTL freeze (run 14, synthesized from the frozen RTL) has
91,465 standard cells, which take 15,911.5 um2 with every flip-flop counted as
its scan cell (the swap adds 1,739.8 um2 of that). With the macros that is
15,911.5 + 16,853.8 = 32,765.3 um2, so the core is 32,765.3 / 0.53 =
61,821 um2, 218.1 um wide by 283.5 um tall at the exact ratio. Rounded to
whole rows and sites it is 218.16 um x 284.04 um (ratio 1.302, 52.9%
utilization), inside a die of 220.32 um x 286.20 um (63,056 um2) with 1.08 um
between core and die edge. The corridor is 116.0 um and each macro channel
19.6 um. This core is frozen: every later netlist keeps it, so the hand-off
outline does not move. The floorplan step derives from each synthesis the
core that the netlist alone would need, prints it beside the frozen one, and
stops if the netlist would need more. A smaller netlist fills the frozen core
below 53% (the decoder's recovery after release 1.2 brings it to about 51%).

The SRAMs stand upright (84 um tall) in two rows. The north row holds banks 0
to 5 and the south row banks 6 and 7 at the west with the four bit-loading
tables east of them. The rows take 2 x 84 = 168 um of the height, which leaves
a corridor of 76 um between them. Every macro pin is on M4 at the macro's west
edge, facing a channel of at least 10 um that holds the input registers and
hold buffers. A row of six macros with their channels is
6 x (16.72 + 10) = 160.3 um wide, within the core's 188 um.

The logic runs through the corridor from west to east: writer, bank select and
read scheduler, decoder, demapper lanes above the tables, packer and output
registers.

===============================  =====  ============  ======  ================
Pins                             Count  Edge          Layers  Placement
===============================  =====  ============  ======  ================
in_valid, in_ready, in_type,     36     west          M4, M6  within the
in_data                                                       corridor
out_valid, out_ready, out_llr,   218    east          M4, M6  within the
out_tag                                                       corridor
clk_pll, clk_cnv, scan_clk,      6      south         M5, M7  reach the
clk_sel, clk_sel_ack, rst_n                                   corridor over
                                                              the south row
test_mode, scan_en, scan_in,     34     south         M5, M7  as above
scan_out
===============================  =====  ============  ======  ================

The 218 east pins over 76 um on two layers need one track in every 0.7 um of
each layer, against pitches of 0.048 um (M4) and 0.064 um (M6). Signal
routing uses M1 to M7.

Power grid
~~~~~~~~~~

The standard-cell rows have rails on M1 and M2. Straps on M5 and M6 cross the
whole core, over the macros too, and meet the macros' supply stripes on M4. A
mesh on M7 to M9 carries the supply from feed points on the M9 straps, 40 um apart,
which stand for the chip's bumps. The static drop must stay within 3% of the
supply on each rail (19 mV at 0.63 V), with the workload's power at SS and
3 mW for each SRAM (36 mW in all). The block is one level, so the whole 3%
is its own.

Scan
~~~~

The flip-flops form 16 chains of about 650 each (about 10,400), all on
``clk_rx``, which carries ``scan_clk`` in shift mode, so no lockup latch is
needed. Flip-flops are swapped to scan cells after the floorplan and stitched
by location after the first global placement. The flip-flops of the clock
switch and the reset synchronizers are not scan cells and stay out of the
chains. No chain ends on a synchronizer's first stage. The scan ports stand in
the RTL, with ``scan_out`` tied low until the chains are stitched.
