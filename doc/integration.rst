.. ==========================================================================
.. integration.rst
.. Notes for placing Alunite-RC in the chip top
.. ==========================================================================

============================
Alunite-RC integration notes
============================

1 Block
=======

Alunite-RC is delivered as one hardened block, ``alunite_rc``, that contains
the eight lane partitions and twelve SRAMs. The chip top sees only its ports
(Alunite-RC interface, section 2). It runs on core_clk at 1.0 GHz and on the
eight recovered lane clocks, and it drives the AXI4-Lite clock itself.

2 Neighbours
============

The table below lists what each neighbour must provide.

=================== =================================================================
Neighbour           Requirement
=================== =================================================================
ADC chiplet PHY     per lane, a 1.0 GHz recovered clock frequency-locked to core_clk,
                    28 data and 4 marker bits launched on its rising edge, at most
                    450 ps after it, markers every 128 samples at the same sampling
                    instant on all lanes, lane skew up to 32 samples
transmit DSP        32 bits a core cycle in the code and bit order of the interface,
                    section 2.2 (Gray PAM4, symbol s of tributary q at bits
                    [8s+2q+1:8s+2q]), at most 500 ps after core_clk
equalizer           captures ``out_data`` and ``out_valid`` with 450 ps or more of
                    the core_clk cycle left after the block's 550 ps budget
AXI4-Lite master    runs on ``axi_aclk`` from the block, 900 ps in and out
chip clock tree     core_clk to the block's north pin; the block balances its own
                    tree and its partitions
test controller     ``test_mode`` and ``scan_en`` static in functional mode, 20 scan
                    chains shifted at 100 MHz on ``scan_clk``
=================== =================================================================

The transmit code must match the transmitter's. A code that differs from the
interface (a binary in place of a Gray mapping, or another bit order) still
lets LMS converge, but leaves most of the reflection uncanceled.

3 Bring-up
==========

After ``core_rst_n`` is released, software writes the window delays, MU and
LMS_EN. The lanes align by themselves once every lane reports a marker
position, and ``out_valid`` rises per lane. A probe sweep fills the delay
profile, from which software places the windows.
