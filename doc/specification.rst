.. ============================================================================
.. specification.rst : Aurochs-DBF design specification
.. ============================================================================

================================
Aurochs-DBF Design Specification
================================

1 Design
========

Aurochs-DBF is the transmit beamformer die of the payload processor. It takes
frequency-domain carrier samples from the feeder-side link, places every
carrier into a grid of 64 frequency slots on two reuse layers, and forms the
signals of 32 array elements. The element signals leave as one 128-bit word in
every cycle of the 1.0 GHz main clock to the element-side PHY, which sits
inside the die as a black box. Each element receives 125 MS/s of 16-bit complex
samples. The payload's 128-element array uses four dies.

The die is built in ASAP7 as two levels. The top level holds the carrier
input, the corner-turn buffer, the broadcast to the partitions, the AHB-Lite
configuration path, the output packing and the PHY. The partition is hardened
once and placed four times. Each copy serves eight elements with a weight MAC,
a 64-point IFFT and a polyphase synthesis filter. The 42 SRAMs of the design
are the ASAP7 fakeram macros.

The names in the following table are shared by the RTL, the constraints, the
flow and the sign-off configurations.

==================  ============================  =================================================
Item                Name                          Notes
==================  ============================  =================================================
top level           ``aurochs_dbf``               input, corner-turn, broadcast, AHB-Lite, output
partition           ``dbf_slice``                 instances ``u_slice0`` to ``u_slice3``
PHY black box       ``element_phy``               instance ``u_phy``
main clock          ``clk``                       1.0 GHz, every datapath register of both levels
fabric clock        ``hclk``                      250 MHz, asynchronous to ``clk``, top level only
resets              ``rst_n``, ``hresetn``        active low, one for each clock domain
modes               ``func``, ``shift``           shift runs both clocks at 100 MHz, ``scan_en`` high
sizing parameter    ``TAPS``                      taps per synthesis branch, 3 (range 3 to 5)
==================  ============================  =================================================

The RTL is frozen at commit 3cfe03e. A later change of the RTL needs a
reason from a report, a review or a failing test, given in its commit.

``TAPS`` is a parameter of ``dbf_slice`` whose default is
``dbf_pkg::TAPS_DEFAULT``. It is never overridden at instantiation, so the
four slices are one hardened block.
The plan set ``TAPS`` to 4 and accepted 3 to 5. It is 3 because the
synthesized slice comes nearest the planned 30,000 cells there: 29,271 cells
at 3 and 31,099 at 4 (first synthesis, runs/synth_taps.rst). Throughput is
the same at every setting.

The cell counts are estimates of 30,000 cells a slice and 12,000 cells at the
top level, about 132,000 for the die. The size ceiling of each level is twice
its estimate, 60,000 cells a slice and 24,000 at the top, because synthesis
settings alone move the count by about half.


2 Function
==========

A carrier is one to 16 adjacent slots wide and lies on layer 0 or layer 1. Two
carriers can share a slot when they lie on different layers, which gives
frequency reuse between beams. Up to 128 carriers are addressed. Each slot of a
carrier is one subchannel, and the feeder delivers every subchannel as a
sequence of 12-bit I/Q samples, one per frame.

The die gathers one block (16 frames) of every carrier, then broadcasts it
frame by frame in slot order to the four slices. For each of its eight
elements a slice combines the two layer samples of a slot with that element's
complex weights, turns the 64 slot values of a frame into 64 branch values
with an inverse FFT, and filters each branch over ``TAPS`` frames. The result
is 64 time samples per element and frame.

Weights, filter coefficients and slot maps each exist in two sets, the active
set and the shadow set. Software writes the shadow set over AHB-Lite and then
requests a switch-over, which makes the shadow set active on the same output
frame at all 32 elements (section 9).


3 Frame and Block Structure
===========================

A frame is 512 ``clk`` cycles and a block is 16 frames (8192 cycles). The
broadcast unit owns a free-running counter of the cycle ``c`` (0 to 511) and
the frame ``f`` (0 to 15). It starts at ``c = 0``, ``f = 0`` in the first cycle
after the ``clk`` domain leaves reset (section 8), and a block boundary is the
cycle with ``c = 0`` and ``f = 0``.

The rates follow from the frame. A slice delivers one sample per cycle, which
is 64 samples for each of its eight elements per frame, or 125 MS/s per
element. A block writes at most 2 layers x 64 slots x 8 frame pairs = 1024
positions. The input writes at most one beat per cycle, so a full block
needs 1024 of the 8192 cycles of a block period, and up to five more when it
follows the previous block at once.

The corner-turn buffer has two halves. The input fills half ``ip`` while the
broadcast reads half ``bp``, and each pointer starts at half 0 after reset. At
every block boundary the broadcast takes half ``bp`` if it is complete,
broadcasts it for 16 frames and frees it at the boundary that ends them, where
it also toggles ``bp``. If half ``bp`` is not complete, it sends a zero block
instead (all ``bc_data`` zero, ``bc_set`` unchanged) and leaves ``bp`` as it
is. A zero block while the output is live sets the UNDERFLOW flag and
increments the underflow count.


4 Top-Level Units
=================

The units of ``aurochs_dbf`` are listed in data-flow order in the following
table.

=================  =======================================================================
Unit               Function
=================  =======================================================================
carrier input      ``cin_`` register and skid buffer, resynchronization, slot-map lookup,
                   corner-turn write, block completion (instance ``u_carrier_in``)
slot map           two ``dbf_mem_64x28``, ``u_slot_map0`` for set 0 and ``u_slot_map1`` for set 1
corner-turn        eight ``dbf_mem_256x64`` (``u_ct_bank0`` to ``u_ct_bank7``) and an
                   occupancy vector for each half (instance ``u_corner_turn``)
broadcast          frame and block counters, reads one slot per cycle, drives ``bc_``
AHB-Lite slave     ``hclk`` domain, registers ``ID`` and ``SCRATCH``, address decode, errors
crossing           request and response crossing between ``hclk`` and ``clk``
configuration      ``clk`` domain, performs accesses to registers, slot map and ``cfg_``
output packing     collects the four ``out_`` streams, two register stages, ``tx_ctrl``
status             PHY lock synchronizer, sticky flags, counters
=================  =======================================================================

4.1 Carrier Input
-----------------

The ``cin_`` stream is registered at the port. ``cin_ready`` is a register
output, and a skid buffer absorbs the beats that are in flight when it falls,
so no beat is ever lost to back-pressure. ``cin_ready`` is low while the
``clk`` domain is in reset.

A block starts with the first beat after the previous block's ``cin_last``
beat. At the start of a block the input takes half ``ip`` and holds the stream
back until that half is free. It then clears the half's occupancy vector and
tags the half with the input's current set. If a switch-over request is
outstanding at that moment, the input first flips its set, so the new slot map
serves the first lookup of the block and the half carries the new set.

Each beat is looked up in the active slot map, once a switch-over after
reset has made that map valid. The word at address
``cin_carrier[6:1]`` holds two records, and ``cin_carrier[0]`` selects the
record. The slot is the record's first slot plus ``cin_subch``. The rules for
malformed beats, which are dropped, are given in the interface specification,
section 3. Until the first switch-over after reset the active map holds
power-up content, so every record counts as invalid. Blocks still start and
end normally in that time and are broadcast as zeros.

A beat that passes is written to bank ``{ip, layer, slot[5]}`` at word
``{slot[4:0], cin_pair}`` with its 48 data bits, and the occupancy bit of
(layer, slot) in half ``ip`` is set. The block is complete when its
``cin_last`` beat leaves the write stage, whether that beat is written or
dropped. All earlier beats of the block are written by then. The half is then
marked full and ``ip`` toggles.

After every ``clk`` domain reset the input is in RESYNC, which discards the
rest of any block that the reset interrupted (interface specification,
section 3).

4.2 Broadcast
-------------

In every frame the broadcast drives ``bc_valid`` for ``c = 0`` to 63 with slot
``s = c`` and ``bc_first`` with slot 0. For slot ``s`` of frame ``f`` it reads
banks ``{bp, 0, s[5]}`` and ``{bp, 1, s[5]}`` at word ``{s[4:0], f[3:1]}`` and
takes bits [23:0] of each word when ``f[0]`` is 0, else bits [47:24]. A bank is
read only for a slot and layer whose occupancy bit is set, and a clear bit
gives zero without a read. ``bc_data`` is {layer-1 sample,
layer-0 sample}, and ``bc_set`` is the tag of the half (or the previous set for a
zero block). Every ``bc_`` signal passes the same number of register stages to
each of the four slices.

4.3 Output Packing
------------------

The output of each slice passes its own output register, a top stage 1 and a
top stage 2, which drives ``tx_data`` and ``tx_ctrl``. The PHY captures at the
next edge, so the path is three cycles for all four slices. Slice ``i`` fills
``tx_data[32i+31:32i]``. The output is live when slice 0's ``out_live`` is high
at stage 1. While it is muted, stage 2 sends the frame alignment pattern in
the first cycle of every output frame and zeros otherwise. The word layout,
sample order and ``tx_ctrl`` rules are given in the interface specification,
section 4. The top asserts in RTL that the four slices show the same
``out_first``, ``out_set`` and ``out_live`` in every cycle.

4.4 Configuration Path
----------------------

One AHB-Lite access is in flight at a time. The ``hclk`` side holds a request
register {address, write, write data, sequence bit} stable and toggles a
request flag. The ``clk`` side sees the toggle through ``dbf_sync``, captures the
request, and the configuration unit performs it on a top register, the shadow
slot map or one slice's ``cfg_`` port. The response {read data, error,
sequence bit} is held stable and a response toggle returns through
``dbf_sync``. The ``hclk`` side accepts a response only if its sequence bit
matches the outstanding request. A ``COEF_ALL`` write is sent to the four
slices at once, and its response waits for all four ``cfg_rvalid`` pulses.

4.5 Status
----------

The asynchronous ``lock`` output of the PHY passes ``dbf_sync`` and drives
STATUS.LOCK. A falling edge of the synchronized lock sets FLAGS.LOCK_LOST.
In revision 0x02 of the die (release 1.4), ``switch_complete`` from the
configuration path, the term that clears pending, sets FLAGS.SWITCHED, and
its clear pulse comes from ``flags_clear[3]`` as for the other flags.
The flags and counters are cleared by ``rst_n`` only.


5 Slice Units
=============

The units of ``dbf_slice`` are listed in data-flow order in the following
table. Every slice input and output is registered right at the port.

=================  ==================================  ===========================================
Unit               Memories                            Function
=================  ==================================  ===========================================
slot buffer        ``u_slot_buf_mem``                  holds the current and the previous frame
weight MAC         ``u_weight_mem0`` to ``_mem3``      w0 x0 + w1 x1 per element and slot
IFFT               none                                64 points, two interleaved transforms
synthesis filter   ``u_history_mem0``, ``_mem1``,
                   ``u_coef_mem``                      polyphase filter, ``TAPS`` taps per branch
output             none                                round, saturate, register ``out_``
configuration      none                                ``cfg_`` accesses to the shadow sets
=================  ==================================  ===========================================

The IFFT is a radix-2\ :sup:`2` single-path delay feedback pipeline with two
transforms interleaved sample by sample. Its butterfly pairs work at spans 1
and 2, 4 and 8, and 16 and 32, so with the interleave its delay lines hold 2,
4, 8, 16, 32 and 64 words (126 words of 36 bits). It takes bit-reversed input
from the MAC and gives natural-order output.

5.1 Element Pair Interleave
---------------------------

Elements are processed in pairs, interleaved sample by sample. In cycle ``t``
(0 to 511) of a slice frame period the pair is ``p = t[8:7]``, the index is
``k = t[6:1]`` and the element is ``e = {p, t[0]}``. The MAC handles element
``e`` at slot ``s = bitrev6(k)``, and the IFFT output and the filter handle
element ``e`` at branch ``n = k``. Both elements of a pair therefore use the same
slot or branch in consecutive cycles, so one slot-buffer read and one
coefficient read serve two cycles.

The slot buffer writes frame ``F`` from the ``bc_`` bus into half ``hw``, which
alternates every frame, and stores ``bc_set`` with the half. A word that is zero
in both layers is not written, and a flag for each slot and half records
which slots were written (section 8.3). The MAC reads frame ``F`` from that
half during the next slice frame period.

5.2 Set Tag, Mute and History
-----------------------------

After reset the MAC set is 0 and ``live`` is 0. When the MAC takes a frame
whose stored set differs from its current set, it takes the new set and
``live`` becomes 1. ``live`` then stays 1 until the next reset. The set and
``live`` travel as a tag with the data through the IFFT and the filter to the
output. The filter reads coefficients of the set in the tag.

The shadow set of the weights is the complement of the set that the MAC is
reading in that cycle, and the shadow set of the coefficients is the
complement of the set that the filter is reading. A configuration access
takes the shadow set from the same register in the same cycle as the reader,
so it never addresses a macro or word set that the reader is using.

Three rules keep the filter history defined from any power-up content of the
SRAMs:

1. In the first frame that the filter processes after reset, every history
   word is read as zero. Each word is read and rewritten once per frame, so
   all 512 words then hold ``{0, ..., 0, v}``.
2. While ``live`` is 0 the MAC output is zero, so the history keeps holding
   zeros for as long as the output is muted.
3. Nothing is zeroed when the output becomes live. The first live frames are
   filtered against a history of zeros because of rule 2.


6 Memories
==========

The design uses 42 SRAM macros, each behind a wrapper in ``rtl/mem/``. The
following table gives the instances, their word layouts and sizes.

=============  ======================  =====  ==================================  ==============================  ============
Use            Wrapper                 Count  Address                             Word                            Macro (um)
=============  ======================  =====  ==================================  ==============================  ============
corner-turn    ``dbf_mem_256x64``      8      ``{slot[4:0], j[2:0]}``             [47:0] ``cin_data``             16.72 x 42.0
slot map       ``dbf_mem_64x28``       2      ``carrier[6:1]``                    two records                     14.63 x 6.0
weights        ``dbf_mem_256x64``      16     ``{element[1:0], slot[5:0]}``       [23:0] layer 0, [47:24] 1        16.72 x 42.0
history        ``dbf_mem_256x128``     8      ``{element[2:1], branch[5:0]}``     sample j at [32j+31:32j]        16.72 x 84.0
coefficient    ``dbf_mem_128x64``      4      ``{set, branch[5:0]}``              tap k at [12k+11:12k]           16.72 x 21.6
slot frames    ``dbf_mem_rf_128x64``   4      ``{half, slot[5:0]}``               [47:0] ``bc_data``              8.36 x 33.6
=============  ======================  =====  ==================================  ==============================  ============

The counts are for the whole die. Each slice holds four weight macros, two
history macros, one coefficient macro and one slot-frame register file, which
is 6,260 um² of SRAM per slice. The top holds 5,793 um².
Unused data bits are written as zero.

The following notes complete the word layouts.

* Corner-turn bank ``{half, layer, slot[5]}`` is instance ``u_ct_bankN`` with
  ``N`` equal to that 3-bit number. Bits [23:0] hold frame ``2j`` and bits [47:24]
  frame ``2j+1``, each as {Q[11:0], I[11:0]}.
* A slot-map word holds the record of the even carrier in [11:0] and of the
  odd carrier in [23:12]. A record is [11] valid, [10] layer, [9:4] first slot,
  [3:0] width minus one.
* Weight macro ``u_weight_memN`` holds set ``N div 2`` and bank ``N mod 2``, with
  bank equal to ``element[2]``. A weight is {Q[23:12], I[11:0]}.
* History bank is ``element[0]``. Sample ``j`` (0 to ``TAPS``-2) is ``v`` of age
  ``j+1`` frames, stored as {Q[15:0], I[15:0]}.
* Each coefficient is a signed 12-bit value.

The SRAM Liberty views are typical only, so SRAM timing carries a 10% derate
and every figure that rests on them is an estimate. The following table gives
the access schedule of each memory. Every single-port wrapper carries an RTL
assertion that no two requesters drive it in one cycle.

===========  ========================================================  ======================================
Memory       Functional access                                         Configuration access
===========  ========================================================  ======================================
corner-turn  input writes half ``ip``, broadcast reads half ``bp``     none
slot map     input reads the active macro once per beat, from the      shadow macro only
             first switch-over after reset on
slot frames  write port from ``bc_`` (the words of a frame that are    none
             not zero), read port by the MAC (one read for each pair
             and used slot while live)
weights      MAC reads one word a cycle from the active set, for each  the two macros of the shadow set only
             used slot while live
history      read every cycle in bank ``t[0]``, written back an odd    none
             number of cycles later, muted or not
coefficient  filter reads in the cycle of each pair's even element,    the cycle of each pair's odd element
             while the tag's ``live`` is 1
===========  ========================================================  ======================================

The write of a beat and the broadcast read never meet in one half, because
the half being written is never the one broadcast (the timing rule is in the
interface specification, section 3). A history read and its write-back never
meet in one bank, because the bank alternates every cycle and the write-back
follows the read by an odd number of cycles.

``TAPS`` sets the width of the filter memory words as shown in the following
table. Every setting fits the listed macros, so the memory list does not
change with ``TAPS``. Throughput does not change either, and the filter's
multipliers scale with ``TAPS``.

====  ===================  ===================  =========================
TAPS  History bits used    Coefficient bits     Filter multiplies a cycle
====  ===================  ===================  =========================
3     64 of 128            36 of 64             6
4     96 of 128            48 of 64             8
5     128 of 128           60 of 64             10
====  ===================  ===================  =========================


7 Arithmetic
============

All values are signed two's complement, ``>>`` is an arithmetic shift, and a
rounding adds half of the dropped weight before the shift. The RTL and the
model implement exactly the steps below. Complex values are written as
``(re, im)`` and every operation applies to both components unless shown.

7.1 Weight MAC
--------------

The layer samples ``x0``, ``x1`` and the weights ``w0``, ``w1`` are 12-bit I/Q.
The sums are exact in 26 bits, and the output ``m`` is 18 bits per component::

    yr = w0r*x0r - w0i*x0i + w1r*x1r - w1i*x1i
    yi = w0r*x0i + w0i*x0r + w1r*x1i + w1i*x1r
    m  = (y + 128) >> 8                 (m = 0 while live is 0)

7.2 IFFT
--------

The IFFT works in place on ``a[0..63]`` with 18 bits per component at every
node. Input position ``i`` holds slot ``bitrev6(i)``. No saturation is needed,
because ``|m| <= 65536`` per component and the scaled butterflies never grow it.
The flow graph is::

    for L in 4, 16, 64:
        Q = L / 4
        for every block base B = 0, L, 2L, ... below 64:
            if L is 16 or 64:
                for q in 0..3, m in 0..Q-1:
                    e = m * ((q >> 1) + 2 * (q & 1))
                    a[B + q*Q + m] = twiddle(a[B + q*Q + m], e, L)
            for h in 0, 1 and m in 0..Q-1:              (BF2I, span Q)
                u0 = a[B + 2h*Q + m]
                u1 = a[B + (2h+1)*Q + m]
                a[B + 2h*Q + m]     = (u0 + u1 + 1) >> 1
                a[B + (2h+1)*Q + m] = (u0 - u1 + 1) >> 1
            for g in 0, 1 and m in 0..Q-1:              (BF2II, span 2Q)
                p  = B + g*Q + m
                v0 = a[p]
                v1 = a[p + 2Q]
                if g == 1: v1 = (-v1.im, v1.re)
                a[p]      = (v0 + v1 + 1) >> 1
                a[p + 2Q] = (v0 - v1 + 1) >> 1

    twiddle(a, e, L):
        Wr = floor(16384 * cos(2*pi*e/L) + 0.5)
        Wi = floor(16384 * sin(2*pi*e/L) + 0.5)
        re = (a.re*Wr - a.im*Wi + 8192) >> 14
        im = (a.re*Wi + a.im*Wr + 8192) >> 14

With these roundings the result ``a[n]`` approximates
(1/64) sum\ :sub:`k` X[k] exp(+j 2 pi n k / 64) in natural order ``n``. The
model checks the flow graph against a floating-point inverse FFT.

7.3 Filter Input
----------------

The IFFT output is rounded to 16 bits per component::

    v = (a + 2) >> 2

7.4 Polyphase Synthesis
-----------------------

For element ``e``, frame ``f`` and branch ``n`` the filter forms, per component::

    acc = sum over k = 0 .. TAPS-1 of  h[n][k] * v(e, f-k)[n]
    out = sat16((acc + 1024) >> 11)

``h[n][k]`` is tap ``k`` of the coefficient word of branch ``n`` in the set of the
tag. ``v(e, f)`` is the current filter input, and ``v(e, f-k)`` for ``k >= 1`` is
sample ``k-1`` of the history word. ``sat16`` limits to -32768 and 32767. The
history word is then written back with the current sample as age 1 and every
older sample one age further, so new sample 0 is ``v(e, f)`` and new sample
``j`` is old sample ``j-1``. Section 5.2 gives the rules for the history after
reset.

7.5 Output
----------

``out_data`` is {Q, I} of ``out`` while the tag's ``live`` is 1, and zero
otherwise.

7.6 Word Widths and Degradation
-------------------------------

The widths follow the degradation budget argued in "Key payload technologies
for future satellite personal communications: A European perspective",
Section 5. A processor's quantization noise is treated as added thermal noise
and shared out over its blocks. Blocks that occur once, at the feeder side,
are given more bits and almost none of the budget, and the blocks that are
repeated for every element take the degradation. Here the feeder-side stages
(carrier input, corner-turn, broadcast) and the MAC's products and sums are
exact, and the 12-bit input samples reach the MAC unchanged. The element-side
stages take the degradation, and there are four rounding points: the MAC
output, the IFFT's butterflies and twiddles, the filter input and the filter
output.

The model measures each stage against the same computation without its
rounding, and the whole element side against a floating-point chain fed with
the same data, weights and coefficients. The following table gives the
figures that ``python3 model/degradation.py`` printed for the workload case
with ``TAPS`` = 3 (48 frames, 32 elements).

================================  ========
Stage                             SQNR dB
================================  ========
MAC rounding (``y >> 8``)         89.2
IFFT, six scaled stages           63.2
filter input (``a >> 2``)         58.2
output rounding (``acc >> 11``)   57.2
element side, end to end          53.3
================================  ========

The roundings at the filter input and output have the lowest SQNR and set
the end-to-end figure. The feeder-side stages only move bits and add no noise.


8 Clocking and Resets
=====================

``clk`` clocks every datapath register of both levels and the PHY. ``hclk``
clocks the AHB-Lite slave and the ``hclk`` side of the crossing. Clock gates
are instances of ``dbf_clock_gate``, and ``scan_en`` holds every gate open.
Scan chains never mix clock domains (interface specification, section 2).

ASAP7 has no scan flop with an asynchronous reset, so every register uses a
synchronous reset or none. Each raw reset passes ``dbf_reset_sync`` (two flops,
output ``rst_sync_n``), and that output is the reset of its domain. Nothing else
reads a raw reset. The top registers the ``clk`` domain reset once more to drive
the ``rst_n`` port of each slice, and each slice registers it again before use.

Edge ``E0`` is the first rising ``clk`` edge at which ``rst_n`` is sampled high.
The ``clk`` domain leaves reset after edge ``E0+1``, and the broadcast counter is
at ``c = 0``, ``f = 0`` in the cycle after edge ``E0 + RESET_RELEASE_CYCLES``.
``RESET_RELEASE_CYCLES`` (1 cycle) is a constant of ``dbf_pkg``. STATUS[11:8]
shows ``f``. The ``hclk`` domain leaves reset after the second rising ``hclk``
edge at which ``hresetn`` is sampled high.

The crossing logic of each side is reset by either reset, the other domain's
reset being synchronized into its own domain first. The following table gives
what a reset of one domain alone does inside the die. The outcomes seen at the
ports are given in the interface specification, section 8.

===========  ===============================================================================
Reset        Effect
===========  ===============================================================================
``rst_n``    Clears the datapath, the broadcast counter, both corner-turn pointers, the
             occupancy vectors, pending, the flags and the counts. Sets every set select at
             both levels to set 0 and ``live`` to 0, and puts the input in RESYNC. SRAM
             contents are kept. The ``hclk`` registers keep working.
``hresetn``  Returns ``SCRATCH`` to 0 and resets both sides of the crossing. The configuration
             unit aborts, waits for the ``cfg_rvalid`` of an outstanding access, discards it
             and goes idle without a response. The ``clk`` domain keeps streaming with its
             current sets.
===========  ===============================================================================


8.1 Clock Gating
----------------

Clock gating is planned from the data flow. A register group is the set of
registers of one unit that share one load condition, and it holds its value
in the cycles in which that condition is false. Reloading the same word,
zeros at idle included, is not holding, so a pipeline that moves in every
cycle has nothing to gate. Every group that holds its value in at least half
of the cycles at the operating point or at the idle point is gated, unless a
cost (timing, area, or a gate over too few registers) outweighs the saving.
The two points are given in the following table.

==========  ===============================================================================
Point       Traffic
==========  ===============================================================================
operating   every slot of both layers carries a carrier, so a frame carries 128 subchannel
            samples and a block 1,024 beats, all 32 elements are live, frames follow back
            to back, and no configuration access is made
idle        the configuration has been made active by a switch-over and the output is live,
            but every block carries only dropped beats, so every slot is zero
==========  ===============================================================================

At the operating point of release 1.1 the registers drew 15.1 mW and the
clock tree 3.6 mW of each slice's 63.6 mW (runs/power12.rst), and the gating
below is aimed at that share. The following rules apply at both levels.

* Every gate is a ``dbf_clock_gate`` in the RTL, with ``scan_en`` on its test
  enable, so that scan holds it open. Synthesis infers no gates, so every
  gate of the netlist is one of the RTL's.
* A gate drives at least 8 registers. Its own clock pin and latch toggle in
  every cycle, at about the clock load of two or three flops, so a gate over
  fewer registers saves little and adds a branch to balance. A smaller group
  shares a gate whose condition covers its own, or stays ungated.
* An enable comes from a register, or from a gate or two of registers, and a
  condition known only late in a cycle is registered one cycle ahead. The
  gate's clock pin lies ahead of its registers' clock pins in the tree, so
  the enable must settle early.
* A group with a synchronous reset keeps its gate open while the reset is
  asserted.
* SRAM clock pins stay on the ungated tree, because each macro's own enable
  already stops its accesses.
* An SRAM access whose word nothing uses is not made, except that the filter
  history is read and rewritten in every frame, muted or not (section 5.2).

The registers behind gates are given in the following table. The counts are
those of the synthesized netlists.

===========  =========  =====================  =====================  =======  ================
Level        Registers  Gated, release 1.1     Gated, this plan       Gates    Smallest gate
===========  =========  =====================  =====================  =======  ================
slice        7,908      98 of 7,771 (1.3%)     1,434 (18.1%)          17       24 registers
top          2,597      384 of 2,595 (14.8%)   2,048 (78.9%)          47       10 registers
===========  =========  =====================  =====================  =======  ================

8.2 Register Groups of the Slice
--------------------------------

The following table gives the plan for every register of the synthesized
slice with ``TAPS`` = 3, from the schedule of section 5.1 with ``bc_valid``
high in 64 of 512 cycles. Hold shares are in percent of the cycles at each
point, and gate instance names are given without the ``u_icg`` cell inside
them.

=============  ============================================  =====  ==================================  =====  =====  ======================================
Unit           Registers                                     Count  Load condition                      Op     Idle   Gate, or reason for none
=============  ============================================  =====  ==================================  =====  =====  ======================================
input          ``rst_slice_n``                               1      every cycle                         0      0      none
input          ``bc_valid_q``, ``bc_first_q``,               3      every cycle                         0      0      none
               ``cfg_valid_q``
input          ``bc_data_q``, ``bc_set_q``                   49     every cycle                         0      0      none, port registers whose gate
                                                                                                                      would take its enable from the port
input          ``cfg_write_q``, ``cfg_addr_q``,              36     every cycle                         0      0      none, as above
               ``cfg_wdata_q``
slot buffer    ``write_half``, ``write_slot``,               135    ``bc_valid_q``                      87.5   87.5   ``u_slot_buffer.u_write_gate``,
               ``slot_used``                                                                                          open in reset
slot buffer    ``read_half``, ``half_set``                   3      frame start                         99.8   99.8   shares ``u_write_gate``, because
                                                                                                                      a frame start always has ``bc_valid_q``
slot buffer    ``read_pending``                              1      every cycle                         0      0      none
slot buffer    ``read_data``                                 48     slot-buffer read one cycle before   50     100    ``u_slot_buffer.u_read_gate``
MAC            ``running``, ``mac_set``, ``live``            3      frame start                         99.8   99.8   none, 3 registers with reset
MAC            ``cycle``, ``used``, ``bank_read_done``,      54     every cycle                         0      0      none
               ``stage_valid``, ``stage_first``,
               ``stage_tag``, ``stage_bank``,
               ``stage_used``, ``stage_read``
MAC            ``g_bank[b].word``, the two banks of the      96     read of bank ``b`` one cycle        50     100    ``u_mac.g_bank[b].u_word_gate``,
               current set                                          before                                            one for each bank
MAC            ``g_bank[b].word``, the two banks of the      96     read of bank ``b`` one cycle        100    100    as above
               shadow set                                           before
MAC            ``cfg_read_bank``                             2      configuration weight access         100    100    none, 2 registers
MAC            ``sample_op``                                 48     slot-buffer read two cycles         50     100    ``u_mac.u_sample_gate``
                                                                    before
MAC            ``weight_op``                                 48     weight read two cycles before       0      100    ``u_mac.u_weight_gate``
MAC            ``g_product.u_mult`` ``part_q``, ``product``  576    weight read three or four cycles    0      100    ``u_mac.u_product_gate``
                                                                    before
MAC            ``layer_re``, ``layer_im``                    100    weight read five cycles before      0      100    ``u_mac.u_layer_gate``
MAC            ``mac_re``, ``mac_im``                        36     every cycle                         0      0      none, zero results are loaded
IFFT           ``x_re``, ``x_im``, the lines and outputs     5,381  every cycle                         0      0      none, the pipeline moves in every
               of ``u_bf1`` to ``u_bf6``, the coefficient                                                             cycle and reloads zeros at idle
               and product registers of ``u_twiddle16``
               and ``u_twiddle64``, ``stage_time``,
               ``count``, ``synced``, ``out_valid``,
               ``out_first``, ``out_tag``
IFFT           ``tag_new``, ``tag_old``                      8      input position 0 of the element     99.2   99.2   none, 4 registers with reset for
                                                                                                                      each element of a pair
IFFT           ``tag_hold``                                  4      output position 0 of the element    99.2   99.2   none, 2 registers for each element
filter         ``read_valid``, ``read_first``,               292    every cycle                         0      0      none
               ``read_re``, ``read_im``, ``stage_valid``,
               ``stage_first``, ``stage_tag``,
               ``stage_zero``, ``stage_bank``,
               ``stage_addr``, ``input_re``, ``input_im``,
               ``history_read_done``, ``coef_read_done``,
               ``cfg_read_done``, ``write_word``,
               ``accumulator_re``, ``accumulator_im``,
               ``out_re``, ``out_im``
filter         ``g_tap`` ``u_mult_re`` and ``u_mult_im``     552    every cycle                         0      0      none, the sample changes in every
               ``part_q``, ``product``                                                                                cycle
filter         ``read_tag``, ``read_index``                  11     ``in_valid``                        0      0      none, ``in_valid`` stays high from
                                                                                                                      the first output frame on
filter         ``seen_frame``, ``history_zero``              2      first frame marks after reset       99.8   99.8   none, 2 registers with reset
filter         ``g_bank[b].word``                            128    history read of bank ``b`` one      50     50     ``u_filter.g_bank[b].u_word_gate``
                                                                    cycle before
filter         ``coef_word``                                 36     coefficient read one cycle before   50     50     ``u_filter.u_coef_gate``
filter         ``cfg_coef_rdata``                            36     configuration coefficient read      100    100    ``u_filter.u_cfg_gate``
configuration  ``state``                                     3      every cycle                         0      0      none
configuration  ``hold_write``, ``hold_addr``,                36     request accepted                    100    100    ``u_cfg.u_hold_gate``
               ``hold_wdata``
configuration  ``response_data``                             24     request accepted, or read result    100    100    ``u_cfg.u_response_gate``
output         ``out_data``, ``out_first``, ``out_set``,     36     every cycle                         0      0      none
               ``out_live``, ``cfg_rvalid``
output         ``cfg_rdata``                                 24     response, and the cycle after it    100    100    ``u_out.u_rdata_gate``, open in reset
=============  ============================================  =====  ==================================  =====  =====  ======================================

The slice holds 7,908 registers, of which 1,434 (18.1%) sit behind 17 gates.
The smallest gates drive 24 registers (``u_cfg.u_response_gate`` and
``u_out.u_rdata_gate``). No group of fewer than 8 registers has a gate of its
own. Such a group either shares a gate whose condition covers its own, as the
set tags do, or stays ungated, because a gate's clock pin and latch toggle in
every cycle and cost about as much as two or three flops. The set tags lost
the gate of two registers that they had in release 1.1 for that reason.

8.3 Load Conditions and Memory Accesses of the Slice
----------------------------------------------------

Several groups loaded in every cycle before and now load only when their
word is needed. In each case nothing reads the register while its condition
is false, as the following table shows.

================================  =====================================  ======================================================
Registers                         Condition                              Why nothing reads them otherwise
================================  =====================================  ======================================================
``cfg_rdata`` (port)              response, and the cycle after it       The port is 0 outside ``cfg_rvalid``. The register
                                                                         takes the data with the response and 0 in the next
                                                                         cycle, because RESPOND never follows RESPOND, and then
                                                                         holds 0 until the next response.
``sample_op``                     slot-buffer read two cycles before     One slot-buffer read serves both elements of a pair,
                                                                         so the second element would reload the same word.
``weight_op``, multipliers,       the weight of the sample was read      A sample is skipped when the output is muted or its
``layer_re``, ``layer_im``                                               slot is zero in both layers. Its result is forced to
                                                                         0, which is what section 7.1 gives for it (``m`` is 0
                                                                         while muted, and ``(0 + 128) >> 8`` is 0 for a zero
                                                                         slot). Every stage loads for every sample that was
                                                                         read, so a read sample never meets a stale operand.
``slot_used``                     ``bc_valid_q``                         Each slot flag is written with its word, and the MAC
                                                                         reads it only while ``live`` is 1. The first frame
                                                                         start after a reset finds the reset tag, equal to the
                                                                         reset set, so ``live`` can rise at the second frame
                                                                         start at the earliest. The half taken then holds a
                                                                         whole frame written since the reset, so the flags
                                                                         need no reset.
================================  =====================================  ======================================================

The MAC looks up the flag of the slot of its next cycle and registers it in
``used``. At a frame start the lookup goes to the half that becomes the read
half at that edge.

An SRAM access whose word nothing uses is not made, except that the filter
history is read and rewritten in every frame, muted or not (section 5.2). The
following table gives the accesses of the slice in one frame period at the
two points.

=======================  ========================================  =====  =====  =============================================================
Memory and access        Made in                                   Op     Idle   Unused accesses
=======================  ========================================  =====  =====  =============================================================
slot frames, write       ``bc_valid_q`` with a word that is not    64     0      A zero word is never read, so it is not written.
                         zero in both layers
slot frames, read        even cycle of a pair, while ``live`` is   256    0      None. A muted period or a zero slot reads nothing.
                         1 and the slot flag is set
weights, read            every cycle, while ``live`` is 1 and      512    0      None. A slot with one zero layer is still read for the other
                         the slot flag is set                                    layer.
weights, configuration   the shadow set, for each access           0      0      None.
history, read            every cycle, bank ``t[0]``                512    512    Made muted or not, as section 5.2 requires.
history, write-back      every cycle, three cycles after the read  512    512    Made muted or not, as section 5.2 requires.
coefficients, read       even cycle of a pair, while the tag's     256    256    At idle the words meet zero samples and a zero history, but
                         ``live`` is 1                                           this is known only in the cycle of the read, when the sample
                                                                                 arrives from the IFFT and the history word is read. Skipping
                                                                                 them would take a record of zero frames for each element over
                                                                                 ``TAPS`` frames, carried through the IFFT, which is not built.
coefficients,            odd cycle of a pair                       0      0      None. The configuration side waits for the odd cycle whether
configuration                                                                    or not the even cycle reads, so ``cfg_rvalid`` keeps its timing.
=======================  ========================================  =====  =====  =============================================================

Before this plan the slot buffer wrote every broadcast word, and the weights
and the slot buffer were read in every frame period from the first frame on,
muted or not. The coefficients were read in every pair, muted or not.

8.4 Gates of the Slice
----------------------

Every enable comes from a register, or from a gate or two of registers. The
port registers of ``bc_data`` and the ``cfg_`` request fields are not gated,
although they hold in 87.5% and 100% of the cycles. Their enables would come
straight from ``bc_valid`` and ``cfg_valid``, and a trial layout with those
gates left 8.9 ps of enable setup at SS, because a gate's clock pin lies
about 90 ps ahead of its registers. The following table gives the gates.

==================================  =========  =============================================
Gate                                Registers  Enable
==================================  =========  =============================================
``u_slot_buffer.u_write_gate``      138        ``bc_valid_q | ~rst_n``
``u_slot_buffer.u_read_gate``       48         ``read_pending``
``u_mac.g_bank[b].u_word_gate``     4 x 48     ``bank_read_done[b]``, for each bank ``b``
``u_mac.u_sample_gate``             48         ``stage_read[2]``
``u_mac.u_weight_gate``             48         ``stage_used[2]``
``u_mac.u_product_gate``            576        ``stage_used[3] | stage_used[4]``
``u_mac.u_layer_gate``              100        ``stage_used[5]``
``u_filter.g_bank[b].u_word_gate``  2 x 64     ``history_read_done[b]``, for each bank ``b``
``u_filter.u_coef_gate``            36         ``coef_read_done``
``u_filter.u_cfg_gate``             36         ``cfg_read_done``
``u_cfg.u_hold_gate``               36         IDLE and ``cfg_valid_q``
``u_cfg.u_response_gate``           24         accepted request, or MODIFY of a read
``u_out.u_rdata_gate``              24         RESPOND, ``cfg_rvalid`` or ``~rst_n``
==================================  =========  =============================================

The two stages of each MAC multiplier share ``u_product_gate``. A stage that is
clocked for its neighbour's sample takes a stale value only for a skipped
sample, whose result is forced to 0.

8.5 Register Groups of the Top Level
------------------------------------

The five gates of the ``hclk`` domain take ``hclk``, and their registers stay
in the ``hclk`` scan chain. The following table gives the plan for every
register group of the synthesized top level, one row per group. Unused bits
are removed by synthesis. Hold shares are in percent of the cycles of the
group's own clock, operating point first.

=============  =======================================  =====  =========================================  =====  =====  ======================================
Unit           Group                                    Regs   Load condition                             Oper.  Idle   Gate or reason for none
=============  =======================================  =====  =========================================  =====  =====  ======================================
carrier input  ``port_beat``                            63     every cycle                                0      0      port register, whose gate would take
                                                                                                                        its enable straight from ``cin_valid``
carrier input  ``fifo[i]``, one group per entry         4x63   ``port_valid`` and write pointer at ``i``  96.9   100.0  ``g_entry[i].u_entry_gate``
carrier input  ``lk_beat``                              63     head present, not in RESYNC, block         87.5   99.9   ``u_lookup_gate``
                                                               open or its half free
carrier input  ``rd_beat``                              57     ``lk_valid``                               87.5   99.99  ``u_read_gate``
carrier input  ``mr_beat``                              57     ``rd_valid``                               87.5   99.99  ``u_merge_gate``
carrier input  ``wr_bank``, ``wr_addr``, ``wr_data``,   66     ``mr_valid``                               87.5   99.99  ``u_write_gate``
               ``vd_position``
carrier input  ``half_occupancy[h]``, one group per     2x128  clear after a start into half ``h``, or    93.7   99.99  ``g_occupancy[h].u_occupancy_gate``
               half                                            a write into half ``h``
carrier input  ``half_set``                             2      block start                                100.0  100.0  2 registers
carrier input  ``half``, ``half_full``                  3      block completion, half freed               100.0  100.0  3 registers
carrier input  ``fifo_write``, ``fifo_read``            4      beat written, beat popped                  87.5   99.99  2 registers for each condition
carrier input  ``resync``, ``block_open``, ``set``,     4      beat popped, start with a switch           87.5   99.99  4 registers
               ``map_enabled``                                 request
carrier input  ``port_valid``, ``fifo_count``,          14     every cycle                                0      0      loads every cycle
               ``cin_ready``, ``switch_done``,
               ``half_clear``, stage valids
slot map       ``capture[m]``, one group per macro      2x24   access of macro ``m`` in the cycle         87.5   99.99  ``g_capture[m].u_capture_gate``
                                                               before (``capture_en``)
slot map       ``access_write``, ``access_carrier``,    20     request taken in IDLE                      100.0  100.0  ``u_access_gate``
               ``access_record``
slot map       ``cfg_rdata``                            12     MERGE state                                100.0  100.0  ``u_answer_gate``
slot map       ``state``, ``access_bank``               3      configuration access                       100.0  100.0  3 registers
slot map       ``cfg_done``, ``capture_en``, lookup     6      every cycle                                0      0      loads every cycle
               and access bank delays
corner-turn    ``capture[b]``, one group per bank       8x48   read of bank ``b`` in the cycle before     96.9   100.0  ``g_capture[b].u_capture_gate``
corner-turn    ``capture_en``, half and slot delays     12     every cycle                                0      0      loads every cycle
broadcast      ``rd_addr``, ``rd_half``,                10     slot cycle (``c`` below 64)                87.5   87.5   ``u_request_gate``
               ``rd_slot_high``
broadcast      ``bc1_data``                             48     ``d2_bus_valid``                           87.5   87.5   ``u_bus_gate``
broadcast      ``bc_data[s]``, one group per slice      4x48   ``bc1_valid``                              87.5   87.5   ``g_stage2[s].u_slice_gate``
broadcast      ``frame``                                4      last cycle of a frame                      99.8   99.8   4 registers
broadcast      ``take``, ``half``, ``block_set``,       4      block boundary                             100.0  100.0  4 registers
               ``free_half``
broadcast      ``cycle``, ``slot_copy``, read valids,   56     every cycle                                0      0      loads every cycle
               request and alignment stages,
               ``bc1_`` and ``bc_`` valid, first
               and set
AHB-Lite       ``scratch``                              32     SCRATCH write, or reset                    100.0  100.0  ``u_scratch_gate`` on ``hclk``
AHB-Lite       ``launch_addr``, ``launch_write``        15     transfer taken                             100.0  100.0  ``u_address_gate`` on ``hclk``
AHB-Lite       ``launch_wdata``                         24     LAUNCH state                               100.0  100.0  ``u_wdata_gate`` on ``hclk``
AHB-Lite       ``ahb_hrdata``                           32     every cycle, zero while idle               0      0      port register, reloaded in every cycle
AHB-Lite       ``state``, ``ready_q``                   4      transfer and response                      100.0  100.0  4 registers
AHB-Lite       ``ahb_hresp``, ``scratch_write``,        3      every cycle                                0      0      loads every cycle
               ``launch``
crossing       ``req_addr``, ``req_write``,             39     ``launch``                                 100.0  100.0  ``u_request_gate`` on ``hclk``
               ``req_wdata``
crossing       ``reply_rdata``, ``reply_err``           33     response toggle seen                       100.0  100.0  ``u_reply_gate`` on ``hclk``
crossing       ``cmd_addr``, ``cmd_write``,             40     request toggle seen                        100.0  100.0  ``u_command_gate``
               ``cmd_wdata``, ``cmd_seq``
crossing       ``ans_rdata_held``, ``ans_err_held``,    34     ``ans_valid``                              100.0  100.0  ``u_answer_gate``
               ``ans_seq``
crossing       ``req_toggle``, ``req_seq``,             5      request launched, answered, seen or        100.0  100.0  at most 3 registers on each clock
               ``outstanding``, ``ans_toggle``,                taken
               ``cmd_valid``
crossing       synchronizers, ``*_toggle_seen``,        11     every cycle                                0      0      loads every cycle
               ``reply_valid``
configuration  ``map_write``, ``map_carrier``,          59     ``cmd_take``                               100.0  100.0  ``u_held_gate``
               ``map_record``, ``answer_slice``,
               ``answer_coef``, ``answer_write``,
               ``held_addr``, ``held_wdata``
configuration  ``cfg_write[s]``, ``cfg_addr[s]``,       4x36   ``issue[s]``                               100.0  100.0  ``g_request[s].u_request_gate``
               ``cfg_wdata[s]``, one group per slice
configuration  ``rdata_q[s]``, one group per slice      4x24   ``waiting[s]``                             100.0  100.0  ``g_return[s].u_return_gate``
configuration  ``ans_rdata``, ``ans_err``               33     ``cmd_valid`` or state not IDLE            100.0  100.0  ``u_answer_gate``
configuration  ``state``, ``aborted``, ``pending``,     10     access and switch-over events              100.0  100.0  at most 4 registers for each condition
               ``flipped``, ``switch_request``,
               ``waiting``
configuration  ``issue``, ``cfg_valid``, ``rvalid_q``,  17     every cycle                                0      0      loads every cycle
               ``ans_valid``, ``map_valid``,
               ``flags_clear``
status         ``drop_count``, ``drop_full``            17     dropped beat, or reset                     100.0  99.99  ``u_drop_gate``
status         ``underflow_count``,                     17     zero block while live, or reset            100.0  100.0  ``u_underflow_gate``
               ``underflow_full``
status         lock synchronizer, ``lock_q``,           6      every cycle                                0      0      loads every cycle
               ``flags``
output         ``data_q``                               128    every cycle                                0      0      loads every cycle, the output streams
output         ``tx_data``                              128    every cycle                                0      0      loads every cycle, the output streams
output         ``tx_ctrl``                              16     every cycle                                0      0      loads every cycle
output         ``first_q``, ``set_q``, ``live_q``       9      every cycle                                0      0      loads every cycle
top            reset synchronizers, ``slice_rst_n``     5      every cycle                                0      0      loads every cycle
=============  =======================================  =====  =========================================  =====  =====  ======================================

The slot map figures are those of the active map. The capture of the shadow
map holds in every cycle at both points.

The output stages, ``ahb_hrdata`` and the control registers stay ungated, 549
registers in all. The output stages and ``ahb_hrdata`` reload a word in every
cycle, which is not holding. ``ahb_hrdata`` could only hold its zero under a
gate if its state decode were repeated for the enable together with the bus
inputs, which is not worth 32 registers at a quarter of the ``clk`` rate. The
control registers load every cycle or form groups of at most 4 registers.
In revision 0x02 the ``flags_clear`` and ``flags`` groups each take a fourth
bit, held by a spare flop of the ``cfg`` cluster on the ungated tree
(section 10.3.4), so 551 registers stay ungated and no gate changes.

8.6 Load Conditions and Memory Accesses of the Top Level
--------------------------------------------------------

Several groups loaded in every cycle before the gating plan. They now load
only under a condition that the data flow gives, and nothing reads them
while it is false. The following table gives each such condition and its
readers.

==============================  ========================================  ================================================================
Group                           Condition                                 Readers while the condition is false
==============================  ========================================  ================================================================
``lk_beat``                     head present, not in RESYNC, and the      none: ``lk_valid`` is set only after a pop outside RESYNC, which
                                block open or its half free               needs this condition. The slot map address is used only with
                                                                          ``lookup_valid``, and ``rd_beat`` loads only with ``lk_valid``
``rd_beat``, ``mr_beat``        valid of the stage before                 none: the next stage loads only with this stage's valid
``wr_bank``, ``wr_addr``,       ``mr_valid``                              none: the corner-turn write and the occupancy update use them
``wr_data``, ``vd_position``                                              only with ``vd_write``, which is set only from ``mr_valid``
``half_occupancy`` clear        the cycle after a start (``half_clear``)  none: the broadcast reads a half only while it is full, and the
                                                                          first write of the block follows three cycles after the clear
slot map ``capture[m]``         access of macro ``m`` the cycle before    none: the lookup takes it in the cycle after its read, and the
                                                                          configuration in MERGE, the cycle after the capture of its read
broadcast read address          slot cycle (``c`` below 64)               none: a bank takes the address only with a read, and the read
                                                                          delays select only samples that ``bc1_data`` takes with bus valid
``bc1_data``                    ``d2_bus_valid``                          none: ``bc_data`` loads only with ``bc1_valid``, its delay
``bc_data[s]``                  ``bc1_valid``                             slice ``s`` only, which ignores ``bc_data`` while ``bc_valid`` is
                                                                          low (interface specification, section 5.2)
``cfg_write``, ``cfg_addr``,    ``issue[s]``                              slice ``s`` only, which ignores them while ``cfg_valid`` is low
``cfg_wdata`` of slice ``s``                                              (interface specification, section 5.3)
``rdata_q[s]``                  ``waiting[s]``                            none: the answer takes ``rdata_q`` only when the access is done,
                                                                          the cycle after the ``cfg_rvalid`` that ``waiting`` covers
``ans_rdata``, ``ans_err``      ``cmd_valid`` or state not IDLE           none: the crossing takes them only with ``ans_valid``, which is
                                                                          set only at a request taken in IDLE or in MAP and SLICE
==============================  ========================================  ================================================================

``bc_valid``, ``bc_first``, ``bc_set``, ``cfg_valid`` and every top-level port
keep their value in every cycle. At the slice ports only ``bc_data`` while
``bc_valid`` is low and the ``cfg_`` request fields while ``cfg_valid`` is low
can differ from before, which the interface specification leaves free. Every
``bc_`` signal still passes ``bc1`` and the stage of its slice, two registers,
to each of the four slices.

The lookup stage takes the pop without the drain term of the start
(``pipeline_empty``), which keeps its enable two gates deep. It loads in at
most four extra cycles at a block start, and it stays off while a new block
waits for its half, which at the operating point can last most of a block.

An SRAM access whose word nothing uses is not made. The accesses of the top
level are given in the following table.

==========================  ======================================  ===================================================
Access                      When                                    Word used
==========================  ======================================  ===================================================
corner-turn write           each beat that passes validation        yes, broadcast unless a later beat of the block
                                                                    overwrites the same word
corner-turn read            slot cycles of a taken block, one read  yes. A slot and layer whose occupancy bit is clear
                            for each layer whose occupancy bit is   was read before and forced to zero, and is no
                            set                                     longer read
slot map lookup             each beat after RESYNC, in the active   yes. Before the first switch-over every beat is
                            map, once a switch-over has enabled     discarded whatever its record, so these lookups
                            the map                                 are no longer made
slot map READ               each SLOTMAP access, in the shadow map  yes, the read data or the other record of a write
slot map MERGE write        each SLOTMAP write                      yes
==========================  ======================================  ===================================================

At the idle point the broadcast now makes no corner-turn read, where it made
128 reads in every frame before. At the operating point every slot is
occupied, and the 128 reads of a frame remain.

8.7 Enable Timing
-----------------

Every enable of the top level comes from registers through at most two
levels of simple gates, except that of ``u_address_gate``, which takes the
AHB-Lite inputs through one gate and has the 2.4 ns that the bus leaves of
the ``hclk`` period. The carrier input's port register is not gated,
because its enable would come straight from ``cin_valid``, and neither are
the slice's port registers (section 8.4). The enable checks of every gate are closed at SS and FF in the routed layout,
and their worst slack is given in runs/power12.rst.

9 Switch-Over
=============

A switch-over makes the shadow sets of the slot map, the weights and the
coefficients active. It runs as follows.

1. Software writes the complete shadow set, then writes CTRL.SWITCH = 1.
   Pending is set and a request goes to the carrier input.
2. At the next block start the input flips its set and tags the new half with
   it (section 4.1).
3. When that half is broadcast, ``bc_set`` carries the new set from its first
   frame on. Each slice stores it with the slot-buffer half.
4. The MAC takes the new weight set with that frame, and the tag brings the
   new coefficient set to the filter with the same data, so every element
   changes on the same output frame.
5. Pending clears when the input has flipped and all four slices show
   ``out_first`` with ``out_set`` equal to the input's set. In revision 0x02,
   FLAGS.SWITCHED is set in the same cycle.

While pending is set, shadow window writes and a second request are refused
with ERROR, so the shadow cannot change under a flip and a request cannot be
repeated. A reset of the ``clk`` domain sets every set select at both levels
to set 0, so set 1 is the shadow after any ``rst_n``. Software must reload the
complete shadow set before the next switch-over.


10 Floorplan
============

The outline is an L with a notch at the northeast corner, which belongs to
the feeder-link and housekeeping block. The slices sit in a grid of three
columns and two rows, as given in the following table.

==============  ======================================  ===========  ==========================================
Position        Content                                 Orientation  Slice pin corner faces
==============  ======================================  ===========  ==========================================
south-west      ``u_slice0``                            MX           the centre column and ``u_slice3``
south-centre    ``u_phy``, output stages, corner-turn
south-east      ``u_slice1``                            R180         the centre column and the input strip
north-west      ``u_slice3``                            R0           the channel crossing at the die centre
north-centre    ``u_slice2``                            R0           the input strip and the notch's inner corner
north-east      notch
==============  ======================================  ===========  ==========================================

All slice signal pins lie near the slice's own south-east corner, split over
the two edges that meet there, with ``bc_`` and ``cfg_`` on one edge and ``out_``
on the other. The SRAMs lie along the other two edges with their pin side
toward the logic. Placed at R0, MX and R180, every copy turns that corner
toward the centre column and the input strip.

The PHY abuts the south edge in the centre column, so its lanes reach their
bumps. A halo of 10 um around it is kept free of cells and macros, and M1 to
M7 are blocked over it. The output stages lie in rows just north of the halo,
and M5 wires drop onto the PHY pins from the north. The eight corner-turn
banks sit in a row above the output stages, next to three slices and the
notch's inner corner. The strip between ``u_slice1`` and the notch holds the
carrier input, the slot maps, the AHB-Lite slave and the crossing. The carrier
stream enters on the notch's south face and AHB-Lite on its west face.
``clk``, ``hclk`` and the resets enter near the inner corner.

Channels between slices are 10 um wide and must never exceed 12 um. Slices
route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power. The
SRAM macros block M1 to M4 and have their pins on M4, so top wires pass over
them on M5 and above.

10.1 Sizes and Margins
----------------------

The slice side ``S`` is derived from the synthesized cell area, the area that
the scan swap adds to every register, and an allowance for repair, hold
buffers and the clock tree, with the SRAMs and taps, at the specified
utilization of 53%::

    core = sqrt((A_sram + A_taps + (A_syn + n_reg * a_scan) * (1 + g)) / 0.53)
    S    = core + 2m

``A_sram`` is 6,260 um². ``a_scan`` is the 0.073 um² that a scan flop adds to
a plain one, ``g`` is 10% and ``m`` is the 1.08 um margin between the slice
outline and its rows. The die and the notch then follow from ``S`` and the
channel ``c``::

    W       = 3S + 2c                      three columns in the south row
    H       = 2S + c                       two rows
    W_notch = S                            the north row fits beside the notch
    H_notch = 0.4 H                        the input strip above u_slice1 remains

The centre column must also hold the PHY and its halo, which is 140 um wide,
so ``S`` is at least 140 um. The plan's first cut was a 141 um slice in a
450 x 300 um box. The following table gives the figures set from the
synthesized slice with ``TAPS`` = 3 (runs/slice_place.rst, run 5, and
runs/top_place.rst, run 6).

=================  ==============  ================================================
Item               Value           Derivation
=================  ==============  ================================================
synthesized cells  4,433 um²       7,771 registers
scan swap          567 um²         7,771 x 0.073 um²
allowance          500 um²         10% of 5,000 um²
taps               63 um²          from the floorplan
slice core         149.58 um       sqrt(11,823 / 0.53) = 149.4, on the 0.27 um rows
slice outline      151.74 um       core plus 2 x 1.08 um
channel            10.26 um        38 rows of 0.27 um, at most 12 um
die bounding box   475.74 x        3 x 151.74 + 2 x 10.26 by
                   313.74 um       2 x 151.74 + 10.26
notch              151.74 x        one slice column (32% of the width) by
                   126.09 um       40% of the height
=================  ==============  ================================================

The placed slice comes out at 51.3%, which leaves the allowance for the clock
tree and repair.

10.2 Outline at RTL Freeze
--------------------------

At RTL freeze the outline is derived from the routed slice (runs/slice_route2.rst).
It holds 5,276.5 um² of cells, about 60 um² of taps and 6,260 um² of SRAMs,
11,597 um² in all, which is 51.8% of the 149.58 um core. At the specified 53%
the core would be sqrt(11,597 / 0.53) = 147.9 um, or 148.23 um on the 0.27 um
rows, and the outline 150.39 um. The layouts of both levels use that
outline (run record "Both Levels on the Outline of RTL Freeze"). The following table gives it beside the
first layouts' outline.

=================  =======================  =======================
Item               Outline at RTL freeze    First layouts
=================  =======================  =======================
slice outline      150.39 um                151.74 um (51.8%)
die bounding box   471.69 x 311.04 um       475.74 x 313.74 um
notch              150.39 x 124.47 um       151.74 x 126.09 um
L area             127,995 um²              130,126 um²
=================  =======================  =======================

The notch is 0.4 of the die height, 124.42 um, rounded up to the 0.27 um
rows. The routed slice holds 52.8% of its core on this outline.


10.3 Spare Cells
----------------

Both levels carry spare cells in their base layers, so that a functional
fix after release can be made in the metal and via layers alone. Spares sit
in clusters, one for each unit in which a later fix is most likely to land,
and every cluster holds the same mix at its level. A fix of a register field
needs one flop a bit and a two-way select in front of it, so flops and
AND-OR gates make up most of each cluster. The following table gives the mix
and the reason for each kind.

========  =======================  =====  =====  ===============================================
Kind      Cell                     Slice  Top    Reason
========  =======================  =====  =====  ===============================================
flop      ``SDFHx1_ASAP7_75t_R``   12     4      one bit of a new or widened register field,
                                                 the scan flop that the scan swap uses
mux       ``AO22x1_ASAP7_75t_R``   12     4      the two-way select in front of each flop, also
                                                 any AND-OR term
nand      ``NAND2x1_ASAP7_75t_R``  8      1      decode and gating terms; with one input cut
                                                 from its high tie it inverts the other
nor       ``NOR2x1_ASAP7_75t_R``   8      1      decode terms; with one input cut from its low
                                                 tie it inverts the other
inv       ``INVx1_ASAP7_75t_R``    8      1      polarity of an enable or a select
buf       ``BUFx2_ASAP7_75t_R``    4      1      a drive or a hold delay on a rerouted net
xor       ``XOR2x1_ASAP7_75t_R``   4      1      a compare or a parity bit
tielo     ``TIELOx1_ASAP7_75t_R``  1      1      holds the flops' data inputs and the inputs of
                                                 every gate but the NANDs
tiehi     ``TIEHIx1_ASAP7_75t_R``  1      1      holds the NANDs' inputs
========  =======================  =====  =====  ===============================================

The drive strengths are those that synthesis uses, not the kit's smallest
cells, which the flow keeps out of repair.

10.3.1 Count and Area
~~~~~~~~~~~~~~~~~~~~~

The slice takes five clusters of 58 cells and the top seven clusters of 15.
The following table sets each level's spares against its placed cells and
its room.

======  ========  ==========  ===============  ===============  ============================
Level   Clusters  Spares      Area             Share of placed  Room
======  ========  ==========  ===============  ===============  ============================
slice   5         290 cells   43.9 um²         0.9% of cells,   about 156 um² to the 54%
                  (60 flops)                   0.8% of area     ceiling of the routed band
top     7         105 cells   17.8 um²         1.3% of cells,   no band
                  (28 flops)                   1.3% of area
======  ========  ==========  ===============  ===============  ============================

The routed slice of release 1.2 held 53.3% of its 21,972 um² core. The spares
add 0.2 points, and their 60 flops a few clock buffers, so the routed slice
stays inside its 52% to 54% band with the rest of the room left for repair.
The placed cells of each level are those of its placement less the spares
(31,270 in the slice and 7,802 at the top in release 1.3). The routed slice
of release 1.3 holds 53.7% (run record "Release 1.3 Sign-Off Run").

10.3.2 Places
~~~~~~~~~~~~~

A cluster's box is placed as near as the floorplan allows to the centroid of
the registers that it serves, found by name in the placed database after the
first global placement. The box is 8.64 x 2.16 um (8 rows) in the slice and
5.40 x 1.08 um (4 rows) at the top. It keeps 10 um from every macro and
hardened block, 15 um from the pin edge of every SRAM, and stays off every
placement blockage, so no box lies in a channel, a halo, over the PHY or
between an SRAM and the logic at its pins.
Within its box, the cells are placed on free sites with one site between
them, and held fixed from then on. The clusters are given in the following
tables. The boxes that the stage found are listed in the spare report,
which the hand-off carries.

========  ==============================  =========================================
Cluster   Registers served (slice)        Unit
========  ==============================  =========================================
cfg       ``u_cfg.*``                     configuration port
out       ``u_out.*``                     output unit
slotbuf   ``u_slot_buffer.*``             slot buffer
mac       ``u_mac`` control: cycle,       weight MAC control
          stage, run and read state
filter    ``u_filter`` control: stage,    filter control
          read, history and frame state
========  ==============================  =========================================

========  ==============================  =========================================
Cluster   Registers served (top)          Unit
========  ==============================  =========================================
carrier   ``u_carrier_in.*``              carrier input
turn      ``u_corner_turn.*``             corner-turn control
slotmap   ``u_slot_map.*``                slot map
bcast     ``u_broadcast.*``               broadcast
cfg       ``u_config.*``                  configuration slave, ``clk`` side
ahb       ``u_ahb_slave.*``               configuration slave, ``hclk`` side
output    ``u_output_pack.*``             output stages
========  ==============================  =========================================

10.3.3 Connections
~~~~~~~~~~~~~~~~~~

Each spare flop is clocked from the root net of its cluster's clock (``clk``,
or ``hclk`` for the ``ahb`` cluster), so the tree builder puts it on the
ungated tree and a fix gets a clocked register without new clock wiring.
Spare flops are scan flops stitched into their clock's chains from the start,
with the scan enable on ``scan_en`` and only the data input on the low tie.
A scan flop whose scan inputs were tied would hold the rest of its chain
constant in shift, and one stitched in later by metal would flip the chain's
polarity at ``scan_out`` (the cell has only an inverted output) and change its
length against the stitch's record. The scan shift checks therefore count
the spares in their chains' lengths.

The inputs of every spare gate are on a tie cell of its own cluster, and its
output is open. Gates and ties are kept by dont_touch from resizing,
buffering and removal. Spare flops are not dont_touch, because the tree
builder must connect their clock pins.

10.3.4 Metal-Only Fixes
~~~~~~~~~~~~~~~~~~~~~~~

A fix takes a spare by cutting its input from the tie net and joining its
pins to the nets of the fix, on the routed database. Only incremental global
and detailed routing, extraction and the GDS run then. Placement, the tree,
repair and fill do not, so every cell keeps its master and its place, and the
base layers stay as released. The metal-only ECO stage reads a change list
of cuts and joins, routes them and reads every connection back. Sign-off
then holds the base layers against the released DEF with its frozen check.

A functional fix is made the same way on the released base. Its RTL and
test changes are patches that the build applies to a copy of the frozen
sources, which is synthesized and simulated in their place, and sign-off
proves the changed netlist equal to that synthesis and to the patched RTL.
A spare output is open, so a spare that drives another pin needs a new net,
which the change list creates by name. eco1 of release 1.4 is such a fix:
twelve spares of the top's ``cfg`` and ``ahb`` clusters hold FLAGS.SWITCHED
and the new revision byte, and the metal and via layers alone change.


11 Power Plan
=============

The top's grid is a mesh on M8 and M9 fed from bumps. It reaches the slices'
M6 supply pins and the PHY's M7 pins through via stacks. The static drop of
3% per rail is shared out between the levels because their drops add. The
budget is a share of the nominal 0.7 V supply, at which sign-off reports the
drop, and the slow corner's 10% supply reduction lies outside it. The shares
are given in the following table.

===================  =========  =========
Part                 Share      Drop
===================  =========  =========
inside a slice       1.0%       7.0 mV
top grid             2.0%       14.0 mV
total per rail       3.0%       21.0 mV
at the PHY's pins    1.5%       10.5 mV
===================  =========  =========

The drop is judged at the power of full traffic (section 11.1). For the IR
analysis every SRAM macro draws 1.5 mW (12 mW per slice and 15 mW at the
top) on top of its Liberty power, and the PHY 35 mW.

The PHY draws 35 mW / 0.7 V = 50 mA from each rail over its 5,760 um²
footprint, about four times the power density of the rest of the die. A
uniform mesh cannot hold its pins within 1.5%, so the PHY gets its own supply.
Bumps of both rails are placed over its footprint at 25 um pitch or closer,
M8 and M9 over it are given to its two rails, and via arrays connect them to
its M7 pins. The path is worked out as follows.

* The drop allowed from the bumps to the PHY pins is 10.5 mV, so the
  resistance of each rail's path must stay below 10.5 mV / 50 mA = 0.21 ohm.
* The PHY's supply pins stand at a 20 um pitch, so each rail gets one bump
  over every pin of its own, six for each rail in a row along the footprint
  (VDD at 31 um and VSS at 17 um above the die edge). Each site then carries
  about 8.3 mA and its path may have 1.26 ohm.
* The platform's RC table gives 6.3 ohm per V8 cut and 8.2 ohm per V7 cut.
  To keep the via stack within a third of the path, each site needs at least
  35 cuts on V8 and on V7 (14.5 ohm / 35 = 0.41 ohm). The grid gives each
  site 44, which leaves the bump and the M9 and M8 straps 0.93 ohm.
* M9 runs at a 20 um pitch lined up over the PHY's pins, and M8 carries only
  power, in 0.96 um straps at a 4 um pitch, so a strap of each rail crosses
  every PHY pin next to the height at which the analysis feeds its current.

The rest of the die has bumps on a 40 um grid, a multiple of the M9 pitch,
and the input strip under the notch gets a row of each rail with a bump on
every M9 strap, because its slot maps lay 10 to 25 um from the nearest bump
(runs/top_ir.rst).

The result is checked by the top-level IR analysis with the bumps as sources
and by the project's own script for the drop at the PHY pins.


12 Timing Budgets
=================

The clock and interface targets are given in the following table. Setup is
met at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with
extracted parasitics and 5% OCV in every mode.

=====================  ================  ==========================================
Item                   Figure            Notes
=====================  ================  ==========================================
``clk``                1.0 GHz           uncertainty 30 ps setup, 8 ps hold
``hclk``               250 MHz           uncertainty 120 ps setup, 8 ps hold
shift mode             100 MHz           both clocks in phase, ``scan_en`` 400 ps
carrier stream         400 ps            input and output delay
AHB-Lite               1.6 ns            input and output delay
slice output to PHY    3 cycles          limit 4, equal for all four slices
SLVT cells             at most 35%       at each level
=====================  ================  ==========================================

12.1 Slice Port Budgets
-----------------------

Every slice port is registered on both sides of the boundary. The cycle of a
path across the boundary is shared out as shown in the following table.

======================  ==========  ==================================================
Share                   Budget      Notes
======================  ==========  ==================================================
inside the slice        250 ps      750 ps input and output delay in the slice's SDC
at the top              600 ps      top register to slice pin, or slice pin to register
kept between levels     150 ps      uncertainty, setup and skew between the levels
total                   1000 ps
======================  ==========  ==================================================

The crossings between ``clk`` and ``hclk`` are bounded to one ``clk`` period of
data path delay, with clock latency ignored.

12.2 PHY Clock Advance
----------------------

The PHY captures ``tx_data`` and ``tx_ctrl`` with 90 ps setup and 30 ps hold at an
internal flop that is clocked 60 ps after its ``clk`` pin at every corner. The
clock tree delivers ``clk`` to the PHY pin ahead of the top's stage 2 registers
by an advance ``A``. The two checks are::

    setup (SS):  d_max <= 1000 + 60 - A - 90 - 30 = 940 - A
    hold  (FF):  d_min >= 60 - A + 30 + 8        = 98 - A

``d`` is the delay from the stage 2 clock pin to the PHY's data pin. Tree
delays roughly halve from the slow to the fast corner while the PHY's
insertion does not, so ``A`` must be at least 60 ps at the fast corner. It is
then about 120 ps at the slow corner, where setup still allows 820 ps. With
``A >= 60`` ps at the fast corner the internal capture edge never falls after
the launch edge, and the remaining 38 ps of hold are covered by clock to
output and wire delay, or by hold repair.
