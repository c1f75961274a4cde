.. ==========================================================================
.. synth_rf_rows.rst : tile synthesis at five register-file depths
.. ==========================================================================

=====================================
Run record: register-file depth sweep
=====================================

The tile was synthesized with the flow's settings (``flow/pa_tile/config.mk``:
slang front end, ``CORNER`` = WC, LVT, RVT and SLVT, empty adder map,
``-noabc``) at five values of ``RF_ROWS``, given to the flow as
``VERILOG_TOP_PARAMS``, from the RTL of commit 3049d12. The requirements
accept 32 to 48 rows and ask for the depth that comes nearest 24,000 cells.

The counts below are Yosys's statistics after mapping. Logic cells leave out
buffers, inverters and tie cells, as the size check of sign-off does.

=======  ===========  ===========  ============
Rows     All cells    Logic cells  Area (um2)
=======  ===========  ===========  ============
32       24,998       23,168       3,223
34       23,916       21,990       3,219
36       21,873       20,131       3,033
40       27,672       25,100       3,697
48       31,145       28,802       4,234
=======  ===========  ===========  ============

The counts do not rise steadily with depth, because the read multiplexers
are mapped to different cells at each depth (AND-OR cells at 34 and 36 rows,
NAND and NOR trees at 32 and 40). Judged by logic cells, 32 rows come
nearest 24,000 (832 below), and 32 is also the depth that the sustained
program's two operand sets of 16 rows fill. ``RF_ROWS`` stays at its default
of 32. Each depth was synthesized once; the spread between runs of one
depth was not measured.
