.. ==========================================================================
.. interface.rst : murrelet-pa ports, registers and transfer rules
.. ==========================================================================

========================
murrelet-pa interface
========================

1 Ports
=======

The top-level ports of ``murrelet_pa`` are listed below. Stream and scan
ports are timed on ``core_clk``, AHB-Lite ports and ``irq`` on
``fabric_clk``.

========================  =====  =======  ===================================
Port                      Dir    Width    Function
========================  =====  =======  ===================================
``core_clk``              in     1        core clock, 937.5 ps
``core_rst_n``            in     1        core reset, asynchronous, active low
``fabric_clk``            in     1        AHB-Lite clock, 2.5 ns
``fabric_rst_n``          in     1        HRESETn, active low
``ld_valid``              in     1        load beat valid
``ld_data``               in     128      load beat
``ld_ready``              out    1        load beat accepted when high
``st_valid``              out    1        store beat valid
``st_data``               out    128      store beat
``st_ready``              in     1        store beat taken when high
``ahb_hsel``              in     1        HSEL
``ahb_haddr``             in     12       HADDR
``ahb_htrans``            in     2        HTRANS
``ahb_hwrite``            in     1        HWRITE
``ahb_hsize``             in     3        HSIZE
``ahb_hburst``            in     3        HBURST, not used
``ahb_hprot``             in     4        HPROT, not used
``ahb_hwdata``            in     32       HWDATA
``ahb_hready``            in     1        HREADY
``ahb_hreadyout``         out    1        HREADYOUT
``ahb_hrdata``            out    32       HRDATA
``ahb_hresp``             out    1        HRESP
``irq``                   out    1        interrupt, active high
``scan_en``               in     1        scan enable
``scan_in``               in     16       scan chain inputs
``scan_out``              out    16       scan chain outputs
========================  =====  =======  ===================================

The tile ``pa_tile`` has the ports below. All are timed on ``core_clk``.

========================  =====  =======  ===================================
Port                      Dir    Width    Function
========================  =====  =======  ===================================
``core_clk``              in     1        core clock
``rst``                   in     1        synchronous reset, active high,
                                          held high for at least 32
                                          ``core_clk`` cycles, as the core
                                          reset gives it; a word in the
                                          pipeline when it rises may or may
                                          not take effect
``ins_row_a``             in     6        row A, stepped and based
``ins_row_b``             in     6        row B
``ins_row_d``             in     6        row D
``ins_d_en``              in     1        port D write enable
``ins_d_sel``             in     2        port D data select
``ins_mask_use``          in     1        mask in force
``ins_alu``               in     3        PE operation
``ins_cin``               in     2        carry in select
``ins_state``             in     2        mask and multiplier-bit load
``ins_row_w``             in     6        row W
``ins_w_en``              in     1        port W write enable
``ins_row_r``             in     6        row R
``ins_r_en``              in     1        port R read enable
``ins_red_en``            in     1        add the count
``ins_red_shift``         in     1        shift the accumulator first
``ins_red_sub``           in     1        subtract the count
``ins_red_end``           in     1        end of sum
``fd_wdata``              in     64       port W data (SRAM ``rd_out``)
``fd_rdata``              out    64       port R data, registered; holds
                                          after a word without a port R read
``acc_sum``               out    24       snapshot
``acc_valid``             out    1        snapshot loaded, one cycle
``sh_west_in``            in     1        west neighbour's a
``sh_east_in``            in     1        east neighbour's a
``sh_west_out``           out    1        a of PE 0
``sh_east_out``           out    1        a of PE 63
``scan_en``               in     1        scan enable
``scan_in``               in     8        scan chain inputs
``scan_out``              out    8        scan chain outputs
========================  =====  =======  ===================================

The ``ins_*`` inputs carry one issue of a word, with the repeat already
expanded by the sequencer: ``ins_red_shift`` is high only on the first issue
and ``ins_red_end`` only on the last. When no compute word issues, every
enable is low, ``ins_alu`` is 2 (``AND``, which leaves the carry alone), and
``ins_cin`` and ``ins_state`` are 0. The tile's own pipeline takes the same
values in reset. ``sh_*_out`` are
combinational from the register file's port A read.

2 Streams
=========

2.1 Load stream
---------------

A beat is taken at a ``core_clk`` edge where ``ld_valid`` and ``ld_ready``
are both high. ``ld_valid`` may rise at any edge and must stay high with
``ld_data`` stable until the beat is taken. ``ld_ready`` may fall without a
beat being taken. Each beat takes the destination that ``LD_DEST`` selects at
the edge where it is taken (``plan``, section 7.1).

``ld_ready`` is low when any of the following holds: the core is in reset or
left it less than three edges ago; the skid buffer is full; the beat is for
the ring and would start a slot while every slot is occupied, or the stream
write buffer is full; ``RING`` has 0 slots and ``LD_DEST`` is 0.

2.2 Store stream
----------------

``st_valid`` stays high with ``st_data`` stable until a beat is taken at an
edge where ``st_ready`` is high. The beats come in issue order; one word's
sum beat precedes the row beats of its last issue (``plan``, section 7.2).

3 AHB-Lite slave
================

3.1 Transfers
-------------

The slave decodes ``ahb_haddr[11:0]`` when ``ahb_hsel`` and ``ahb_hready``
are high and ``ahb_htrans`` is NONSEQ or SEQ. Every register is 32 bits. The
outcomes are listed below.

+----------------------------------------+------------------------------------+
| Transfer                               | Response                           |
+========================================+====================================+
| ``ahb_hsize`` not 2 (word), or         | ERROR (two cycles), no effect      |
| ``ahb_haddr[1:0]`` not 0               |                                    |
+----------------------------------------+------------------------------------+
| read of any address                    | OKAY, no wait state                |
+----------------------------------------+------------------------------------+
| write to a fabric register             | OKAY, no wait state                |
+----------------------------------------+------------------------------------+
| write to a core-bound register, core   | OKAY after the core's acknowledge  |
| running normally                       | (wait states)                      |
+----------------------------------------+------------------------------------+
| write to a core-bound register while   | ERROR, not sent, or ended if the   |
| the core is in reset, or when the core | reset is seen while it waits       |
| reset is seen before the acknowledge   |                                    |
+----------------------------------------+------------------------------------+
| ``CTRL.START`` written while ``BUSY``  | ERROR, not sent                    |
| reads 1                                |                                    |
+----------------------------------------+------------------------------------+
| write to a read-only or unmapped       | OKAY, ignored                      |
| address                                |                                    |
+----------------------------------------+------------------------------------+
| read of an unmapped address            | OKAY, data 0                       |
+----------------------------------------+------------------------------------+
| IDLE or BUSY transfer                  | OKAY, no effect                    |
+----------------------------------------+------------------------------------+

An ERROR response takes two cycles: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high.
A write's data is taken from ``ahb_hwdata`` in its data phase. Back-to-back
transfers are served without idle cycles.

3.2 Registers
-------------

The register map is below. Core-bound registers have a fabric read-back
copy, which reads the value last written (or its reset value after a fabric
reset) and not the core's state. Apart from a fabric reset, a read-back copy
changes only when its write is answered OKAY.

=======  ===============  ======  ==========  =================================
Offset   Name             Access  Reset       Bound for
=======  ===============  ======  ==========  =================================
0x000    ``ID``           RO      0x4D504131  fabric
0x004    ``CTRL``         WO      0           core (command)
0x008    ``STATUS``       RO      0           fabric (status)
0x00C    ``START_PC``     RW      0           core
0x010    ``LD_DEST``      RW      0           core
0x014    ``PROG_ADDR``    RW      0           core
0x018    ``RING``         RW      0           core
0x01C    ``SUMS``         RO      0           fabric (status)
0x020    ``IRQ_EN``       RW      0           fabric
0x024    ``IRQ_STATUS``   RW1C    0           fabric
=======  ===============  ======  ==========  =================================

Bits outside the fields, and every bit of ``CTRL``, read 0. The fields are
below.

===============  ======  =================  ====================================
Register         Bits    Field              Meaning
===============  ======  =================  ====================================
``CTRL``         0       ``START``          start a run at ``START_PC``
``CTRL``         1       ``RING_RESET``     empty the ring
``CTRL``         2       ``CLEAR_ERRORS``   clear the sticky errors
``STATUS``       0       ``BUSY``           a run is pending or active
``STATUS``       1       ``CORE_RESET``     the core is in reset
``STATUS``       4       ``ERR_COLLIDE``    ports D and W, both enabled,
                                            named one row in one issue,
                                            whatever the masks and the row
``STATUS``       5       ``ERR_PROG_DROP``  an instruction beat was dropped
``START_PC``     7:0     ``PC``             first word of a run
``LD_DEST``      0       ``DEST``           0 ring, 1 instruction SRAM
``PROG_ADDR``    7:0     ``ADDR``           next instruction SRAM address
``RING``         3:0     ``BASE``           first slot
``RING``         8:4     ``SLOTS``          number of slots, 0 to 16
``SUMS``         15:0    ``COUNT``          sum beats written into the
                                            store FIFO, modulo 2^16
``IRQ_EN``       0       ``DONE``           enable of ``irq`` on done
``IRQ_STATUS``   0       ``DONE``           a run has ended; write 1 to clear
===============  ======  =================  ====================================

A ``CTRL`` write with several bits set does ``CLEAR_ERRORS``, then
``RING_RESET``, then ``START``. A ``RING`` write also empties the ring.
``SLOTS`` above 16 is taken as 16 by the core and reads back as written.
``SUMS`` is cleared by a core reset and reads as any value while
``CORE_RESET`` is 1. ``irq`` is ``IRQ_STATUS.DONE`` AND
``IRQ_EN.DONE``, registered on ``fabric_clk``. A run that a core reset ends
does not set ``IRQ_STATUS.DONE``, and one that ends during a fabric reset or
within five ``fabric_clk`` cycles after it may not. A run's end in the cycle
of a clear sets ``IRQ_STATUS.DONE``.

``STATUS`` and ``SUMS`` reach the fabric through synchronizers, so they lag
the core by up to four ``fabric_clk`` cycles, but ``CORE_RESET`` falls up to
seven ``fabric_clk`` cycles after the core leaves reset. A core-bound write
started after it reads 0 is taken. ``BUSY`` is exact in the other direction:
it reads 1 from the cycle after a ``START`` write completes until
the run's done toggle is seen, and for up to two ``fabric_clk`` cycles
after ``IRQ_STATUS.DONE`` is set, while the core's busy level settles. The
core ignores a request for three of its cycles after it sees a fabric reset
end, so the first core-bound write after a fabric reset takes a few more
wait states.

4 Conflicts and order
=====================

The table gives the outcome wherever requests can meet on one resource.

+-----------------------------------+------------------------------------------+
| Meeting                           | Outcome                                  |
+===================================+==========================================+
| Ports D and W write one row       | port W wins in every PE; ``ERR_COLLIDE`` |
+-----------------------------------+------------------------------------------+
| Read of a row written by the word | the read sees the new value              |
| before                            |                                          |
+-----------------------------------+------------------------------------------+
| Row load after a row store,       | the load is held at issue until three    |
| within three cycles               | cycles after the store, so it reads the  |
|                                   | stored row                               |
+-----------------------------------+------------------------------------------+
| Row load, row store and stream    | row load first, then row store, then the |
| write on one buffer SRAM          | stream write, which waits in the buffer  |
+-----------------------------------+------------------------------------------+
| Stream beat into an occupied slot | not accepted (``ld_ready`` low)          |
+-----------------------------------+------------------------------------------+
| ``WAIT`` on a slot not yet full   | issue held until the slot is full        |
+-----------------------------------+------------------------------------------+
| Instruction beat during a run     | accepted and discarded;                  |
|                                   | ``ERR_PROG_DROP``                        |
+-----------------------------------+------------------------------------------+
| ``START`` with instruction beats  | the run begins in the first cycle in     |
| waiting                           | which no instruction beat waits; every   |
|                                   | beat taken until then is written         |
+-----------------------------------+------------------------------------------+
| ``PROG_ADDR`` write during        | the beats taken before it lands go on    |
| instruction beats                 | from the old pointer, the rest from the  |
|                                   | new address; none is lost                |
+-----------------------------------+------------------------------------------+
| Sum and row beats of one word     | the sum beat before the row beats of the |
|                                   | last issue                               |
+-----------------------------------+------------------------------------------+
| Store FIFO short of room          | issue held until the room is free        |
+-----------------------------------+------------------------------------------+
| Two AHB writes to the core        | served one at a time (not posted)        |
+-----------------------------------+------------------------------------------+
| ``START`` while ``BUSY``          | ERROR, not sent                          |
+-----------------------------------+------------------------------------------+
| AHB write and core reset          | ERROR; a command acknowledged before the |
|                                   | reset was seen has taken effect          |
+-----------------------------------+------------------------------------------+
