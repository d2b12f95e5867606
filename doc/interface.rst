.. ============================================================================
.. interface.rst : ports, registers and outcomes of Aurochs-DBF
.. ============================================================================

===================================
Aurochs-DBF Interface Specification
===================================

1 Interfaces
============

Aurochs-DBF has four external interfaces: the carrier stream from the
feeder-side link on ``clk``, the AHB-Lite slave on ``hclk``, the clocks and
resets, and scan. The element-side PHY is instantiated inside the die, so its
pins are internal nets, and its lanes leave the die through the PHY's own
bumps. The partition ``dbf_slice`` is hardened, so its ports are given here as
well.

Elements are numbered 0 to 31 across the die. Slice ``i`` serves elements
``8i`` to ``8i+7``, and its local element ``e`` is element ``8i + e``.


2 Top-Level Ports
=================

The ports of ``aurochs_dbf`` are given in the following table. There are no
supply ports in the RTL.

===================  =====  =====  =====================================================
Port                 Dir    Width  Description
===================  =====  =====  =====================================================
``clk``              in     1      main clock, 1.0 GHz
``rst_n``            in     1      reset of the ``clk`` domain, active low
``hclk``             in     1      AHB-Lite clock, 250 MHz, asynchronous to ``clk``
``hresetn``          in     1      reset of the ``hclk`` domain, active low
``cin_valid``        in     1      beat valid
``cin_ready``        out    1      beat accepted when high with ``cin_valid``, registered
``cin_data``         in     48     two samples of one subchannel (section 3)
``cin_carrier``      in     7      carrier 0 to 127
``cin_subch``        in     4      subchannel index within the carrier
``cin_pair``         in     3      frame pair ``j`` (frames 2j and 2j+1 of the block)
``cin_last``         in     1      last beat of a block
``ahb_hsel``         in     1      slave select
``ahb_haddr``        in     16     byte address
``ahb_htrans``       in     2      transfer type
``ahb_hwrite``       in     1      write when high
``ahb_hsize``        in     3      only 3'b010 (word) is legal
``ahb_hburst``       in     3      ignored
``ahb_hprot``        in     4      ignored
``ahb_hwdata``       in     32     write data
``ahb_hready``       in     1      bus ready
``ahb_hreadyout``    out    1      slave ready
``ahb_hresp``        out    1      0 OKAY, 1 ERROR
``ahb_hrdata``       out    32     read data
``scan_en``          in     1      shift enable, holds every clock gate open
``scan_in``          in     11     chain inputs
``scan_out``         out    11     chain outputs, tied low in RTL and stitched by the flow
===================  =====  =====  =====================================================

The scan chains are assigned as follows. A chain never mixes clock domains.

=============  =========================================
Bits           Chains
=============  =========================================
[2i+1:2i]      slice ``i`` (``i`` = 0 to 3), ``clk``
[9:8]          top level, ``clk`` domain
[10]           top level, ``hclk`` domain
=============  =========================================


3 Carrier Stream
================

A beat is accepted at a rising ``clk`` edge at which ``cin_valid`` and
``cin_ready`` are both high. Each beat carries two samples of one subchannel of
one carrier, for frames ``2j`` and ``2j+1`` of the block, laid out as shown in the
following table.

=================  ======================================
Bits of cin_data   Content
=================  ======================================
[11:0]             I of frame ``2j``
[23:12]            Q of frame ``2j``
[35:24]            I of frame ``2j+1``
[47:36]            Q of frame ``2j+1``
=================  ======================================

Every beat names its own carrier, subchannel and frame pair, so the beats of a
block can arrive in any order. A carrier of width ``w`` needs ``8w`` beats per
block. A block writes at most 1024 positions. Dropped and repeated beats add
only to its length in cycles. The block ends with the beat that has
``cin_last`` high. The subchannel lands in slot ``first + cin_subch`` of the
carrier's layer, taken from the active slot map (section 7.3).

``cin_ready`` falls while a new block waits for its half of the corner-turn
buffer to be freed by the broadcast, while the ``clk`` domain is in reset, and
for up to five cycles at the start of a block that follows the previous
block at once, because its first beats are held until the previous block's
``cin_last`` beat has left the write stage. No beat is ever lost to
back-pressure. At most four beats of a block, its first included, are accepted
while it waits for its half.
A beat is dropped, and counted in FLAGS.DROPPED and COUNTS, if its carrier's
record is invalid, if ``cin_subch`` exceeds the width minus one, or if the slot
would exceed 63. Until the first switch-over after reset every carrier counts
as invalid and its beats are discarded without a flag or count.

Blocks are broadcast in order, one a boundary. A block whose ``cin_last``
beat is accepted at edge ``T`` is broadcast from the first boundary after its
predecessor's whose ``c = 0`` cycle follows an edge ``B`` with
``T <= B - CIN_COMPLETE_CYCLES``. ``CIN_COMPLETE_CYCLES`` (7 cycles) is a
constant of ``dbf_pkg``. The rule holds whether the ``cin_last`` beat is
written or dropped. A block that misses a boundary is replaced there by a zero
block and is broadcast from the next boundary.

After every ``clk`` domain reset the input is in RESYNC (STATUS.RESYNC). It
accepts and discards beats up to and including the first beat with
``cin_last``, and the next beat starts a block. A feeder that restarts with the
die sends a single beat with ``cin_last`` (any carrier) first.


4 PHY Pins and Output Word
==========================

The PHY ``element_phy`` is instance ``u_phy``. Its pins are given in the
following table. ``tx_data`` and ``tx_ctrl`` are captured at every rising edge
of ``clk``.

==============  =====  =====  =====================================================
Pin             Dir    Width  Description
==============  =====  =====  =====================================================
``clk``         in     1      capture clock, M5
``tx_data``     in     128    output word, M5
``tx_ctrl``     in     16     control flag of each lane, M5
``lock``        out    1      link locked, asynchronous, M5
``VDD``         inout  1      supply, M7
``VSS``         inout  1      ground, M7
==============  =====  =====  =====================================================

4.1 Word and Lane Layout
------------------------

Slice ``i`` fills ``tx_data[32i+31:32i]`` with its ``out_data``, which is
{Q[15:0], I[15:0]}. Lane ``l`` (0 to 15) carries ``tx_data[8l+7:8l]`` and
``tx_ctrl[l]``. The lanes of slice ``i`` are therefore as shown in the following
table.

=========  ==============================
Lane       Content
=========  ==============================
``4i``     I[7:0] of slice ``i``
``4i+1``   I[15:8] of slice ``i``
``4i+2``   Q[7:0] of slice ``i``
``4i+3``   Q[15:8] of slice ``i``
=========  ==============================

4.2 Sample Order
----------------

An output frame is 512 consecutive words. In word ``t`` (0 to 511) of a frame,
slice ``i`` sends element ``8i + 2 (t div 128) + (t mod 2)`` at time sample
``(t mod 128) div 2``. Each element therefore receives its 64 samples of a
frame in one burst of 128 words, alternating with its pair partner. Time
sample ``n`` of frame ``f`` of a block is sample ``64f + n`` of that block. The
element side buffers one frame to space the samples evenly.

The first word of frame 0 of a block that is broadcast from the boundary
following edge ``B`` is captured by the PHY at edge
``B + BOUNDARY_TO_PHY_CYCLES``. ``BOUNDARY_TO_PHY_CYCLES`` (674 cycles) is a
constant of ``dbf_pkg``. Every later frame follows at intervals of 512 words
without gaps.

4.3 tx_ctrl
-----------

The link payload is exactly 128 bits per cycle, so ``tx_ctrl`` is never set
while samples flow. Every output frame starts on a 64b/66b block boundary,
because a frame is 64 blocks of eight bytes on each lane. The values of
``tx_ctrl`` and ``tx_data`` are given in the following table.

===============================================  =============  ====================
Condition                                        ``tx_ctrl``    ``tx_data``
===============================================  =============  ====================
live                                             16'h0000       samples
muted, first word of an output frame             16'hFFFF       {16{8'h78}}
muted, every other word                          16'h0000       0
===============================================  =============  ====================

The output is live when slice 0's ``out_live`` is high at the top's first
output stage. It is muted from reset until the first frame of the first
switch-over reaches the output. After ``rst_n`` is asserted, ``tx_ctrl`` and
``tx_data`` are 0 from the tenth ``clk`` cycle on until the first output frame
after the reset begins.


5 Slice Ports
=============

The ports of ``dbf_slice`` are given in the following table. Every input and
output is registered right at the port.

===============  =====  =====  =============================================================
Port             Dir    Width  Description
===============  =====  =====  =============================================================
``clk``          in     1      main clock
``rst_n``        in     1      synchronous reset, registered by the top and again inside
``bc_valid``     in     1      high for the 64 slot cycles of every frame
``bc_first``     in     1      high with slot 0 of a frame
``bc_data``      in     48     [23:0] layer-0 sample {Q[23:12], I[11:0]}, [47:24] layer 1
``bc_set``       in     1      set of the frame, held while ``bc_valid`` is high
``cfg_valid``    in     1      one-cycle request
``cfg_write``    in     1      write when high
``cfg_addr``     in     11     weight or coefficient index (section 5.3)
``cfg_wdata``    in     24     weight {Q[23:12], I[11:0]}, or coefficient in [11:0]
``cfg_rvalid``   out    1      one-cycle return, for reads and writes alike
``cfg_rdata``    out    24     read data with ``cfg_rvalid``, else 0
``out_data``     out    32     {Q[31:16], I[15:0]}
``out_first``    out    1      first sample of an output frame
``out_set``      out    1      set tag of the output frame
``out_live``     out    1      0 while muted, with ``out_data`` 0
``scan_en``      in     1      shift enable, low in functional operation
``scan_in``      in     2      chain inputs
``scan_out``     out    2      chain outputs, tied low in RTL
===============  =====  =====  =============================================================

Cycles are counted at the rising edges of ``clk``. An input is taken at the
edge that samples it, and an output holds the value registered at the edge
that starts its cycle. The inputs that this section does not constrain may
take any value, and the slice must give the same outputs for every choice.

5.1 Reset
---------

Edge ``R0`` is the first edge that samples ``rst_n`` low, and edge ``E0`` is
the first edge after it that samples ``rst_n`` high. ``rst_n`` is low for one
edge at least. The slice registers ``rst_n`` once more, so its logic is in
reset from edge ``R0+1`` through edge ``E0``. The behaviour around a reset is
given in the following table.

==========================  ==========================================================================
Item                        Rule
==========================  ==========================================================================
inputs                      ``bc_``, ``cfg_`` and ``scan_in`` are ignored from edge ``R0`` through
                            edge ``E0``, so they may take any value there
first legal cycle           the cycle that ends at edge ``E0+1``. ``bc_valid`` and ``cfg_valid`` may be
                            high from this cycle on.
outputs                     the values registered at edge ``R0`` follow the rules of this section.
                            Every output is 0 from edge ``R0+1`` until the first output frame after
                            the reset (section 5.2).
access in flight            ends with its ``cfg_rvalid`` at edge ``R0`` at the latest, or without one.
                            A write may or may not have taken effect, and no other entry changes.
sets and mute               the current set of the weights and of the coefficients is 0, and the
                            output is muted
memories                    weights and coefficients of both sets are kept
==========================  ==========================================================================

The top drives ``bc_valid``, ``bc_first`` and ``cfg_valid`` low from edge
``R0`` through ``E0``. Its first frame start is sampled at edge ``E0+4``, and
its first request at edge ``E0+1`` at the earliest.

5.2 Broadcast Frames and Output
-------------------------------

A frame is 64 consecutive cycles with ``bc_valid`` high. The first carries slot
0 with ``bc_first`` high, and the others carry slots 1 to 63 with ``bc_first``
low. ``bc_set`` holds the set of the frame in all 64 cycles. While
``bc_valid`` is low, ``bc_first``, ``bc_set`` and ``bc_data`` may take any
value.

After a reset ``bc_valid`` stays low until the first frame, which may start
in any cycle from the first legal cycle on. From then on a frame starts every
512 cycles without a gap until the next reset. A reset may begin in any cycle
of a frame, and the frame is then lost.

The output runs in frames of 512 cycles, with ``out_first`` high in the first
cycle and ``out_set`` and ``out_live`` constant over the frame. The frame
start of broadcast frame ``F`` begins an output frame 154 cycles later, which
carries the frame before ``F``. The output frame of ``F`` therefore begins
``LATENCY`` = 666 cycles after the cycle of its ``bc_first`` (counted from the
cycle with ``bc_first`` high to the cycle with ``out_first`` high). The output
frame begun by the first frame start after a reset carries no broadcast frame
and is muted with ``out_set`` 0. Before it every output is 0, and after it the
output frames follow without a gap. The word order within an output frame is
given in section 4.2.

A frame whose ``bc_set`` differs from the current set is a switch-over frame.
It makes its set the current one, and the output is live from its output
frame until the next reset. ``out_set`` of the output frame of ``F`` is the
``bc_set`` of ``F``. ``out_data`` is 0 in every cycle in which ``out_live`` is
0. The first switch-over after a reset may be the first frame, because the
first filter frame reads every history word as zero (design specification,
section 5.2).

5.3 Configuration Access
------------------------

An access is one cycle with ``cfg_valid`` high, in which ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` hold the request. While ``cfg_valid`` is low
they may take any value. The fields of ``cfg_addr`` are given in the following
table.

==================  ===========================  ==========================================
``cfg_addr[10]``    Index                        Entry
==================  ===========================  ==========================================
0                   ``cfg_addr[9:0]``            weight {element[2:0], slot[5:0], layer}
1                   ``cfg_addr[8:0]``            coefficient {branch[5:0], tap[2:0]},
                                                 ``cfg_addr[9]`` is 0
==================  ===========================  ==========================================

A weight write takes all 24 bits of ``cfg_wdata``, and a coefficient write
takes ``cfg_wdata[11:0]`` and ignores the rest. A read ignores ``cfg_wdata``
and returns the weight, or the coefficient in ``cfg_rdata[11:0]`` with the
upper bits 0. A coefficient tap at or above ``TAPS`` reads 0 and ignores
writes.

The slice answers each access with exactly one ``cfg_rvalid`` pulse in one of
the 16 cycles that follow the ``cfg_valid`` cycle, with ``cfg_rdata`` 0 for a
write. One access is outstanding at a time, and the next ``cfg_valid`` may
come in the cycle in which ``cfg_rvalid`` is high or in any later one.

Every access reaches the shadow set, which is the set other than the current
one. A switch-over moves the current set of the weights when the frame reaches
the MAC, 512 cycles after its ``bc_first``, and that of the coefficients about
150 cycles later, when it reaches the filter. Between the cycle of the
``bc_first`` of a switch-over frame and the cycle of the ``out_first`` of its
output frame, a write must not be presented, and a read returns the entry of
either set. The top refuses every shadow write while a switch-over is pending,
and pending covers this window.


6 AHB-Lite Slave
================

A transfer is taken at a rising ``hclk`` edge with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. IDLE and BUSY transfers get a
zero-wait OKAY, and ``ahb_hburst`` and ``ahb_hprot`` are ignored. The responses
are as follows.

* ``ID`` and ``SCRATCH`` answer OKAY without wait states.
* Every other address lies in the ``clk`` domain. Its transfer holds
  ``ahb_hreadyout`` low until the crossing returns, which takes at most 16
  ``hclk`` cycles.
* ERROR is the two-cycle response (``ahb_hreadyout`` low with ``ahb_hresp`` 1,
  then ``ahb_hreadyout`` high with ``ahb_hresp`` 1). It can follow wait states.
  An access that answers ERROR has no effect, except a ``clk`` domain write
  that meets ``rst_n`` (section 9).

An access answers ERROR in the following cases:

* ``ahb_hsize`` is not a word or ``ahb_haddr[1:0]`` is not 0,
* the address is unmapped,
* a write to a read-only register or a read of ``COEF_ALL``,
* a write to a window or a write of CTRL with SWITCH = 1 while pending,
* any access to a ``clk`` domain address while the ``hclk`` side sees the
  ``clk`` domain in reset.


7 Register Map
==============

The address map is given in the following table. Every address that it does
not list is unmapped. Unused read bits are 0.

==========================  ==============  ============  ======  ================================
Byte address                Name            Access        Domain  Reset value
==========================  ==============  ============  ======  ================================
0x0000                      ``ID``          RO            hclk    {16'hDBF0, REVISION, 8'(TAPS)}
0x0004                      ``SCRATCH``     RW            hclk    0 on ``hresetn``
0x0008                      ``CTRL``        WO, reads 0   clk
0x000C                      ``STATUS``      RO            clk     see section 7.1
0x0010                      ``FLAGS``       RW1C          clk     0 on ``rst_n``
0x0014                      ``COUNTS``      RO            clk     0 on ``rst_n``
0x0200 + 4c                 ``SLOTMAP``     RW            clk     SRAM, not reset
0x2000 (i+1) + 4w           ``WEIGHT``      RW            clk     SRAM, not reset
0x2000 (i+1) + 0x1000 + 4x  ``COEF``        RW            clk     SRAM, not reset
0xB000 + 4x                 ``COEF_ALL``    WO            clk
==========================  ==============  ============  ======  ================================

The register map holds two revisions of the die, which ``ID.REVISION`` tells
apart. Revision 0x01 is the die of release 1.3. Revision 0x02 is the die of
release 1.4, made from it by the metal-only change eco1, and adds
``FLAGS.SWITCHED``. With ``TAPS`` at 3, ``ID`` reads 0xDBF00103 in revision
0x01 and 0xDBF00203 in revision 0x02. Software reads ``ID`` first and uses
``FLAGS.SWITCHED`` only where ``REVISION`` is 0x02 or higher. In revision 0x01
the bit reads 0 and a write of 1 to it has no effect. The ranges of the
windows are 0x0200 to 0x03FC for ``SLOTMAP``, 0x2000 (i+1) to 0x2000 (i+1) +
0x0FFC for the weights of slice ``i``, 0x2000 (i+1) + 0x1000 to + 0x17FC for its
coefficients, and 0xB000 to 0xB7FC for ``COEF_ALL``.

7.1 Control and Status
----------------------

The fields of the identification, control and status registers are given in
the following table, with the first revision that holds each field.

==========  ========  ===============  ========  =====================================================
Register    Bits      Field            Revision  Description
==========  ========  ===============  ========  =====================================================
ID          [7:0]     TAPS             0x01      taps per filter branch
ID          [15:8]    REVISION         0x01      0x01 in release 1.3, 0x02 in release 1.4
ID          [31:16]   DEVICE           0x01      0xDBF0
CTRL        [0]       SWITCH           0x01      1 requests a switch-over. A write of 0 has no effect.
STATUS      [0]       PENDING          0x01      a switch-over is pending, 0 after ``rst_n``
STATUS      [1]       SET              0x01      the input's set, 0 after ``rst_n``
STATUS      [2]       LIVE             0x01      the output is live, 0 after ``rst_n``
STATUS      [3]       LOCK             0x01      synchronized PHY ``lock``
STATUS      [4]       RESYNC           0x01      the input is in RESYNC, 1 after ``rst_n``
STATUS      [11:8]    FRAME            0x01      broadcast frame number ``f``, for a coarse check
FLAGS       [0]       UNDERFLOW        0x01      a zero block was sent while live
FLAGS       [1]       DROPPED          0x01      a malformed beat was dropped
FLAGS       [2]       LOCK_LOST        0x01      the synchronized ``lock`` fell
FLAGS       [3]       SWITCHED         0x02      a switch-over reached the output of every slice
COUNTS      [15:0]    DROPS            0x01      dropped beats, saturates at 0xFFFF
COUNTS      [31:16]   UNDERFLOWS       0x01      zero blocks sent while live, saturates at 0xFFFF
==========  ========  ===============  ========  =====================================================

A dropped beat is counted, and DROPPED set, within 10 cycles of its
acceptance, or of the boundary that frees the half that its block waits for. A
zero block is counted, and UNDERFLOW set, at the first ``clk`` edge after its
boundary.

A flag is cleared by writing 1 to its bit and by ``rst_n``. A flag that is set
in the cycle in which a write clears it stays set. Writing FLAGS leaves
COUNTS as it is. SWITCHED is set in the cycle in which PENDING clears, so it
marks every completed switch-over. A refused request (CTRL.SWITCH = 1 while
pending, answered with ERROR) does not set it.

7.2 Switch-Over
---------------

A write of CTRL.SWITCH = 1 while not pending sets PENDING and sends a request
to the carrier input. The input flips its set at the next block start, and
PENDING clears when the new set reaches the output of every slice (design
specification, section 9), and in revision 0x02 FLAGS.SWITCHED is set in the
same cycle. If the feeder starts no block, PENDING stays set.
After ``rst_n`` every set select is set 0, so set 1 is the shadow, and
software must write the complete shadow set before the next switch-over.

7.3 Memory Windows
------------------

Every window reaches the shadow set. Each entry behaves as a register of its
own, so a write changes only its entry even where the SRAM word holds more
than one. The fields are given in the following table.

=============  ===============================  ========  =========================================
Window         Index                            Bits      Field
=============  ===============================  ========  =========================================
``SLOTMAP``    ``c`` = carrier 0 to 127         [11]      valid
                                                [10]      layer
                                                [9:4]     first slot
                                                [3:0]     width minus one
``WEIGHT``     ``w`` = {e[2:0], s[5:0], layer}  [23:12]   Q, signed
                                                [11:0]    I, signed
``COEF``       ``x`` = {b[5:0], k[2:0]}         [11:0]    tap ``k`` of branch ``b``, signed
``COEF_ALL``   ``x`` as for ``COEF``            [11:0]    written to all four slices at once
=============  ===============================  ========  =========================================

In ``WEIGHT``, ``e`` is the slice's local element, ``s`` the slot and ``layer`` the
layer of the sample that the weight multiplies. In ``COEF``, a tap ``k`` at or
above ``TAPS`` reads 0 and ignores writes with an OKAY response, except while a
switch-over is pending, when the write answers ERROR as every window write
does.


8 Resets
========

Each reset is asserted asynchronously and used synchronously inside. A
domain leaves reset after the second rising edge of its clock at which its
reset pin is sampled high. No port accepts a transfer while the logic behind
it is in reset. The following table gives what a reset of one domain alone
does at the ports.

=========  ===================================================================================
Reset      Outcome at the ports
=========  ===================================================================================
rst_n      ``cin_ready`` is low from the third rising ``clk`` edge after ``rst_n`` falls until
           the domain leaves reset, then the input is in RESYNC.
           The output is muted until the first switch-over after the reset.
           STATUS, FLAGS and COUNTS return to their reset values. Every set select is 0.
           Slot map, weight and coefficient SRAM contents are kept.
           ``clk`` domain addresses answer ERROR while the ``hclk`` side sees the reset.
           ``ID`` and ``SCRATCH`` keep working and ``SCRATCH`` keeps its value.
hresetn    ``SCRATCH`` returns to 0. The access in flight is abandoned without a response.
           ``ahb_hreadyout`` is low from the third rising ``hclk`` edge after ``hresetn``
           falls until the domain leaves reset, so no transfer is taken.
           The ``clk`` domain keeps streaming with its current sets, and PENDING, FLAGS
           and COUNTS keep their values.
=========  ===================================================================================

8.1 First Access After a Reset
------------------------------

Edge ``H0`` is the first rising ``hclk`` edge at which ``hresetn`` is sampled
high. The ``hclk`` domain leaves reset after edge ``H0+1``, and
``ahb_hreadyout`` rises with it. A transfer that the master presents in the
first cycle after ``hresetn`` rises waits until then and is taken at edge
``H0+2``. An access to ``ID`` or ``SCRATCH`` then answers at once with the
default values. An access to a ``clk`` domain address is served after wait
states and returns its own data, and the return of the aborted access is
discarded.

An access to a ``clk`` domain address whose address phase falls at the seventh
rising ``hclk`` edge after ``rst_n`` falls, or later while the reset lasts,
answers ERROR. After ``rst_n`` the ``hclk`` side answers ERROR to ``clk``
domain addresses until it sees the release through its synchronizer. A
``clk`` domain access whose address phase falls at the first rising ``hclk``
edge after ``rst_n`` rises answers ERROR. One at the sixth rising ``hclk``
edge after ``rst_n`` rises, or later, is served. In between either outcome is
possible. ``ID`` and ``SCRATCH`` are served at all times.


9 Requests That Meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=============================================  ===================================================================
Case                                           Outcome
=============================================  ===================================================================
shadow window write while pending              ERROR, no effect
CTRL.SWITCH = 1 while pending                  ERROR, no effect. The pending switch-over goes on.
window read while pending                      OKAY. The data comes from the set that is the shadow when the SRAM is
                                               read, which is either set while the flip passes, so a read-back is
                                               exact only when not pending.
shadow write in the cycle pending clears       either ERROR without effect or OKAY with the write done
switch request at a block start                the input flips at that block or at the next, the order is free
configuration access against a reader          never meet. The configuration unit uses the shadow slot map macro, the
                                               two shadow weight macros, and the coefficient SRAM in the odd-element
                                               cycle of each pair. Corner-turn, history and slot-frame SRAMs are not
                                               reachable from the bus.
last write of a block against its broadcast    never meet. A block is broadcast only if its ``cin_last`` beat is
                                               accepted at least ``CIN_COMPLETE_CYCLES`` before the boundary, else a
                                               zero block is sent and the block follows one boundary later.
dropped ``cin_last`` beat                      the block completes as if the beat were written, under the same rule.
                                               The beat is counted as dropped.
two beats for one layer, slot and pair         the beat written later wins
``rst_n`` in the middle of a block             the part written before the reset is lost. RESYNC discards the rest of
                                               the block up to its ``cin_last`` beat, so it is never sent as a block.
                                               A beat with ``cin_last`` that follows forms a block of its own.
``rst_n`` during a clk-domain access           ERROR, or OKAY if the response had already crossed. A write may or may
                                               not have taken effect.
``hresetn`` during a clk-domain access         no response. A write may or may not have taken effect.
FLAGS clear in the cycle the flag is set       the flag stays set
=============================================  ===================================================================
