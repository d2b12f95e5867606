.. ============================================================================
.. README.rst : eco1, FLAGS.SWITCHED and ID revision 0x02
.. ============================================================================

===============================
eco1: FLAGS.SWITCHED, ID 0x02
===============================

1 Change
========

eco1 is a metal-only functional change of the top level of release 1.3. It
adds two things that software asked for:

* ``FLAGS[3]`` SWITCHED is set in the cycle in which ``STATUS.PENDING``
  clears, that is when a switch-over has reached the output of all four
  slices. A write of 1 to bit 3 clears it, and so does ``rst_n``. Set wins
  over clear in the same cycle. A refused switch request does not set it.
* ``ID[15:8]`` REVISION reads 0x02, so ``ID`` reads 0xDBF00203 with ``TAPS``
  at 3.

The slice does not change. The frozen RTL, testbench, model, cases and flow
stay as released in 1.3, and make rebuilds the base from them. The change
stands in this folder:

==================  ===================================================================
File                Content
==================  ===================================================================
``rtl.patch``       RTL change, applied by ``make eco-top`` to a copy under the build folder
``test.patch``      testbench change, applied after it
``eco1.changes``    spare connections, read by the metal-only ECO stage
==================  ===================================================================

The RTL adds two registers, as the gate-level change has them:
``u_status.flags[3]`` and its clear pulse ``u_config.flags_clear[3]``. The
term that clears PENDING becomes the signal ``switch_complete`` of
``dbf_config``, which ``dbf_status`` takes as the set of ``flags[3]``.

2 Gate-Level Mapping
====================

Every cell of the change is a spare of release 1.3 in the top's ``cfg``
cluster (``clk``) or ``ahb`` cluster (``hclk``). No cell is added, moved,
resized or removed. The base nets that the change reads are given in the
following table. They were found in the base's final netlist and are named as
synthesis wrote them.

===========  ========  ==============================================================
Net          Fanout    Function in the base
===========  ========  ==============================================================
``_01183_``  2         ``~cmd_wdata[3]``, the QN of ``u_crossing.cmd_wdata[3]``
``_06064_``  3         ``~(rst_n & IDLE & cmd_valid & is_flags & cmd_write)``
``_06342_``  2         ``~switch_complete``, the term that clears PENDING
``net328``   9         ``rst_n``, a buffered leaf 15 um from the ``cfg`` cluster
``_04577_``  3         ``~(IDLE & is_flags)``, the FLAGS read select
``_04609_``  1         ``~`` of the next ``u_config.ans_rdata[3]`` of the base
``_04335_``  5         ``~(local read & is_id)``, the ID read select
``_04378_``  1         value that ``ahb_hrdata[8]`` loads when enabled
``_04382_``  1         value that ``ahb_hrdata[9]`` loads when enabled
===========  ========  ==============================================================

The spares of the change are given in the following table. A spare input not
named keeps its tie, and every input named is cut from its tie and joined as
given. Every used spare flop keeps its scan input, scan enable
and clock on the ungated tree, so each chain keeps its length of release 1.3.

====================  =======  ============================================  ============================================  ========================
Spare                 Cluster  Function                                      Inputs joined                                 Output net
====================  =======  ============================================  ============================================  ========================
``spare_cfg_nor_0``   cfg      clear pulse D, ``cmd_wdata[3] & enable``      A ``_01183_``, B ``_06064_``                  ``eco1_clear_next``
``spare_cfg_flop_1``  cfg      ``flags_clear[3]``                            D ``eco1_clear_next``                         ``spare_cfg_flop_1__qn``
``spare_cfg_inv_0``   cfg      ``flags[3]``                                  A ``spare_cfg_flop_0__qn``                    ``eco1_switched``
``spare_cfg_xor_0``   cfg      ``switch_complete``, XOR with 1               A ``_06342_``, B tie high                     ``eco1_switch_complete``
``spare_cfg_mux_0``   cfg      ``rst_n & ~flags_clear[3]``                   A1 ``net328``, A2 ``spare_cfg_flop_1__qn``    ``eco1_switched_hold``
``spare_cfg_mux_1``   cfg      next ``flags[3]``                             A1 ``net328``, A2 ``eco1_switch_complete``,   ``eco1_switched_next``
                                                                             B1 ``eco1_switched``,
                                                                             B2 ``eco1_switched_hold``
``spare_cfg_flop_0``  cfg      ``flags[3]``                                  D ``eco1_switched_next``                      ``spare_cfg_flop_0__qn``
``spare_cfg_mux_2``   cfg      ``~(IDLE & is_flags & flags[3])``, OR of two  A1 ``_04577_``, B1 ``spare_cfg_flop_0__qn``,  ``eco1_read_n``
                                                                             A2 and B2 tie high
``spare_ahb_nand_0``  ahb      next ``ans_rdata[3]``                         A ``_04609_``, B ``eco1_read_n``              ``eco1_answer3``
``spare_ahb_mux_0``   ahb      ID bit 8 value, AND of two                    A1 ``_04378_``, A2 ``_04335_``                ``eco1_id8``
``spare_ahb_inv_0``   ahb      ``local read & is_id``                        A ``_04335_``                                 ``eco1_id_read``
``spare_ahb_mux_1``   ahb      ID bit 9 value, OR of two                     A1 ``_04382_``, B1 ``eco1_id_read``,          ``eco1_id9``
                                                                             A2 and B2 tie high
====================  =======  ============================================  ============================================  ========================

Three base pins move to the new nets: ``u_config.ans_rdata[3]$_DFF_P_/D``
from ``_04610_`` to ``eco1_answer3``, and the A1 inputs of the ID load muxes
``_07979_`` and ``_07983_`` (``AO32x1``) from ``_04378_`` and ``_04382_`` to
``eco1_id8`` and ``eco1_id9``. The inverter ``_08210_`` that drove
``_04610_`` is left in place with no load, because a metal-only change removes
no cell.

The revision bits change ahead of the ID register's load mux and not at its D
pin. The base's ID select ``_04335_`` is also true in states in which the
register loads nothing, and a change at D made both bits differ from the
patched RTL in equivalence. The answer's NAND2 is the ``ahb`` cluster's,
which stands 20 um from ``ans_rdata[3]`` against 42 um for the ``cfg``
cluster's, because ``_04609_`` is the answer's late arrival. With the
``cfg`` cluster's NAND2 the top's worst setup at SS fell from 214.7 ps to
145.6 ps in the ECO stage's trial.

3 Spares After the Change
=========================

Twelve spares hold the change, and both clusters' high ties drive the new
tied inputs. The free spares of the two clusters are given in the following
table. The other five clusters of the top and the slice's clusters are
untouched.

=======  ======================  ==========================================================
Cluster  Used                    Free
=======  ======================  ==========================================================
cfg      8                       flops 2 and 3, ``mux_3``, ``nand_0``, ``buf_0``
ahb      4                       flops 0 to 3, ``mux_2``, ``mux_3``, ``nor_0``, ``buf_0``, ``xor_0``
=======  ======================  ==========================================================

The spare report of the hand-off lists every cluster after the change.
