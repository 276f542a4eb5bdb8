.. ============================================================================
.. interface.rst : qid ports, registers and reset behaviour
.. ============================================================================

=============
qid Interface
=============

1 Ports
=======

Every stream and register port is registered inside the block. The ports are
listed in the following table.

===========================  ====  =====  ====================================
Port                         Dir   Clock  Function
===========================  ====  =====  ====================================
``clk``                      in           core clock, 1.0625 GHz
``rst_n``                    in           core reset, active low
``pclk``                     in           APB clock, 100 MHz
``presetn``                  in           APB reset, active low
``s_axis_tdata[127:0]``      in    clk    ingress data, byte 0 in bits 7:0
``s_axis_tkeep[15:0]``       in    clk    byte enables, contiguous from lane 0
``s_axis_tuser[31:0]``       in    clk    flow tag, taken on the first beat
``s_axis_tlast``             in    clk    last beat of a packet
``s_axis_tvalid``            in    clk    beat valid
``s_axis_tready``            out   clk    beat accepted
``m_axis_tdata[127:0]``      out   clk    ClientHello data
``m_axis_tkeep[15:0]``       out   clk    byte enables
``m_axis_tuser[31:0]``       out   clk    flow tag of the connection
``m_axis_tlast``             out   clk    last beat of a ClientHello
``m_axis_tvalid``            out   clk    beat valid
``m_axis_tready``            in    clk    beat accepted
``apb_psel``                 in    pclk   APB3 select
``apb_penable``              in    pclk   APB3 enable
``apb_pwrite``               in    pclk   APB3 write
``apb_paddr[11:0]``          in    pclk   byte address
``apb_pwdata[31:0]``         in    pclk   write data
``apb_prdata[31:0]``         out   pclk   read data
``apb_pready``               out   pclk   transfer complete
``apb_pslverr``              out   pclk   transfer error
``scan_en``                  in           scan shift enable
``test_mode``                in           test mode, bypasses reset synchronizers
``scan_in[15:0]``            in           scan chain inputs
``scan_out[15:0]``           out          scan chain outputs
===========================  ====  =====  ====================================

2 Registers
===========

Registers are 32 bits wide at word addresses. ``ID`` and ``SCRATCH`` live on
``pclk`` and complete without wait states. All others live on ``clk`` and
complete after the clock-domain handshake, with three wait states. After an
access to a ``clk`` register the APB side takes no access until the
acknowledge has fallen, so an access whose setup phase follows at once takes
two more wait states, and one that follows a single idle ``pclk`` cycle takes
one more.

==========  ============  ====  ===========  ===================================
Address     Name          Type  Reset        Function
==========  ============  ====  ===========  ===================================
0x000       ID            RO    0x51490001   block identifier
0x004       SCRATCH       RW    0x00000000   free for software
0x008       AGE_TIMEOUT   RW    0x00000400   bits 15:0, aging timeout in units of
                                             1,024 cycles, 0 turns aging off.
                                             Bits 31:16 read as zero, and writes
                                             to them are ignored
0x00C       STATUS        RO    0x00000000   bits 6:0 live entries, bits 12:8
                                             contexts in use
0x040+4n    COUNTER n     RO    0x00000000   event counter n (table below),
                                             32 bits, wrapping
==========  ============  ====  ===========  ===================================

The counters are listed in the following table.

===  =====================  ====================================================
n    Name                   Counts
===  =====================  ====================================================
0    PACKET_IN              packets accepted into a slot with a valid header
1    DROP_HEADER            packets dropped for their header
2    DROP_SIZE              packets over 2,048 bytes
3    DROP_DELIVERED         packets of a delivered connection
4    DROP_COLLISION         packets with no entry to allocate
5    KEYS_DERIVED           key sets written to the key table
6    TAG_FAIL_LANE0         packets dropped on lane 0 for their tag
7    TAG_FAIL_LANE1         packets dropped on lane 1 for their tag
8    FRAME_ERROR            packets whose parsing ended on a bad frame
9    NO_CONTEXT             CRYPTO frames dropped with no free context
10   RANGE_FULL             CRYPTO frames dropped with no range word
11   HELLO_OVERSIZE         ClientHellos abandoned over 2,048 bytes
12   HELLO_BAD_TYPE         CRYPTO streams not starting with a ClientHello
13   HELLO_OUT              ClientHellos delivered
14   ENTRY_AGED             entries freed by the aging sweep
15   CRYPTO_LATE            CRYPTO frames of a delivered connection
===  =====================  ====================================================

A write to a read-only register is ignored without error. An access to any
other address completes with ``apb_pslverr`` high and read data zero. An access
to a ``clk`` register that is taken up while ``rst_n`` is low completes with
``apb_pslverr`` high, read data zero, and no write. The APB side samples
``rst_n`` through a plain two-flop synchronizer and sees the core reset two
rising edges of ``pclk`` after ``rst_n`` falls (three at most), so an access
taken up at an earlier edge after the fall waits until then. An access in
flight when ``rst_n`` falls completes normally if the core side acknowledged
it one ``pclk`` cycle or more before the fall, and the reset then clears what
it wrote. If the core side had not acknowledged it by the fall, it completes
with ``apb_pslverr`` high, read data zero, and no write. In between either
may happen. An access taken up at the fourth rising edge of ``pclk`` after
``rst_n`` rises, or later, completes normally. One taken up at the first,
second or third edge may do either, and when it fails it has no effect. An
access is taken up at the edge that ends its setup phase. When ``presetn``
falls during an access to a ``clk`` register, the transfer is dropped and its
write may or may not take effect.
