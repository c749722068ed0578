======================
Twister-LDPC interface
======================

Twister-LDPC takes channel LLRs and configuration on one 40-bit valid/ready
input stream and returns decoded bits and status on one 16-bit valid/ready
output stream. Six chains, numbered 0 to 5, share both streams. The block has
no software-visible registers. Its only settings are the per-chain
configuration packets described below, and everything it reports comes out as
packets on the output stream.

The code and the arithmetic that produce each decoded bit and unsatisfied
count are given in *Twister-LDPC specification*, section Number formats and
arithmetic, and the port timing in its section Clocking.


Ports
=====

The RTL module ``twister`` declares its ports in this order. Its parameter
``LANES`` is 64 by default and 32 is also accepted. It changes the rate, never
a result.

===========  ===  =====  ====  =====================================================
port         dir  width  edge  description
===========  ===  =====  ====  =====================================================
clk          in   1      N     clock, 941 ps in operation, 10 ns in scan shift
rst_n        in   1      N     synchronous reset, active low
scan_en      in   1      N     scan shift enable and clock-gate test enable, 0 in
                               operation
scan_in      in   8      N     scan chain inputs, ignored in operation
scan_out     out  8      N     scan chain outputs, 0 in the RTL
in_valid     in   1      N     an input beat is offered
in_ready     out  1      N     the block takes the offered beat, from a register
in_data      in   40     N     eight LLRs or configuration fields
in_chain     in   3      N     chain of the packet, read on its first beat
in_type      in   2      N     kind of the packet, read on its first beat
in_last      in   1      N     last beat of the packet
out_valid    out  1      S     an output beat is offered
out_ready    in   1      S     the receiver takes the offered beat
out_data     out  16     S     decoded bits or status fields
out_chain    out  3      S     chain of the packet
out_type     out  1      S     0 decoded bits, 1 status
out_last     out  1      S     last beat of the packet
===========  ===  =====  ====  =====================================================

The edge column gives the side of the macro (north or south) on which the pin
is placed.


Handshakes
==========

A beat moves at a rising edge of clk at which valid and ready are both 1. No
other edge moves a beat.

* in_ready comes straight from a register and does not depend on the beat
  offered in the same cycle. The sender may raise or drop in_valid at any time,
  and a beat that is not taken is simply not seen.
* out_valid comes from a register and does not depend on out_ready in the same
  cycle. Once out_valid is 1 it stays 1, and out_data, out_chain, out_type and
  out_last hold their values, until the beat is taken or a reset closes the
  port.
* The beats of one output packet are never mixed with another packet's beats.
  Cycles with out_valid at 0 may fall between them.
* While out_valid is 0, out_data, out_chain, out_type and out_last carry no
  meaning, but after reset they are never unknown.
* In operation scan_en is 0. scan_in is then ignored and scan_out carries no
  meaning.


Input packets
=============

A packet is a run of beats that ends with in_last at 1. Its chain and its type
are read from its first beat, and in_chain and in_type are ignored on the
others. One beat can be a whole packet.

====  ======================  =========
type  packet                  length
====  ======================  =========
0     LLR data, one position  40 beats
1     configuration           3 beats
2     end of chain            any
3     not used (error 1)
====  ======================  =========

LLR packet
----------

An LLR packet carries the 320 channel LLRs of one position, eight a beat, as
5-bit two's-complement values from -16 to 15. A negative LLR favours bit 1.

Beat b (0 to 39) carries eight LLRs of block column ``j = b div 8``, so beats
0 to 7 hold column 0 and beats 32 to 39 hold the parity column 4. LLR n of the
beat (n = 0 to 7) sits at in_data bits ``5n + 4`` to ``5n`` and belongs to bit
``i = 8 x (b mod 8) + n`` of the column. Beat 9, for example, carries bits 8
to 15 of column 1, with bit 8 at in_data bits 4 to 0 and bit 15 at bits 39 to
35. Every bit of in_data is used.

Configuration packet
--------------------

A configuration packet sets a chain's 15 circulant shifts and its offset. It
is the only way to set anything in the block, so its fields stand in for a
register map. There is one set of these fields for each chain.

=============  ====  ============  =====  =======  ==========================================
field          beat  in_data bits  width  range    meaning
=============  ====  ============  =====  =======  ==========================================
s[k][0]        k     5:0           6      0 to 63  shift of block column 0, coupling index k
s[k][1]        k     11:6          6      0 to 63  shift of block column 1
s[k][2]        k     17:12         6      0 to 63  shift of block column 2
s[k][3]        k     23:18         6      0 to 63  shift of block column 3
s[k][4]        k     29:24         6      0 to 63  shift of block column 4 (parity)
offset         0     31:30         2      0 to 2   min-sum offset in LSB, 3 is an error
unused         0     39:32                         ignored
unused         1, 2  39:30                         ignored
=============  ====  ============  =====  =======  ==========================================

Beat k (0, 1 or 2) carries the five shifts of coupling index k. After reset
no chain has a configuration. A valid configuration packet writes the chain's
shadow configuration at any time, and the chain is configured from then until
the next reset. The shadow is copied into the chain's working configuration
when a block's first LLR packet is accepted, and the block keeps that working
configuration to its end. A block therefore always decodes with the last valid
configuration packet for its chain that precedes its first LLR packet in the
input stream.

A first LLR packet that arrives while the chain's previous block is still
flushing is held at the input (see Chains and blocks). The copy is made only
when the packet is taken, after the previous block has finished, so every
layer of the previous block, its flush included, keeps the previous working
configuration. No packet can pass a held one, so the held packet's block takes
the shadow as it stood when the packet arrived.

End of chain
------------

An end-of-chain packet may have any number of beats and its data is ignored.
At its last beat it sets T, the index of the chain's last position, to the
last position accepted for that chain. The block then runs its flush and
reports its last rows and positions.


Chains and blocks
=================

A block is one chain's run of positions 0 to T. Each chain is in one of these
states.

==============  ===============================  ==================================================
state           entered                          an LLR packet for the chain
==============  ===============================  ==================================================
unconfigured    at reset                         is dropped with error 3
idle            by a valid configuration packet  starts a block. The shadow is copied, and the
                or when a block has finished     packet becomes position 0.
loading         by a block's first LLR packet    becomes the next position, or is held while the
                                                 chain holds eight pages
flushing        by an end-of-chain packet        is held at the input until the block has
                                                 finished, then starts a new block
==============  ===============================  ==================================================

A block has finished when its last flush sweep has run and every one of its
pages has been freed. A chain holds a page for each position from the start
of the position's packet until its decoded bits have been read out of the
banks, and it holds at most eight. A held packet stops the whole input stream,
including packets for other chains, until it can be taken. Up to three beats
of a held packet are taken before in_ready falls. This cannot deadlock while
the output drains, because a chain at its quota needs no input
to retire its oldest position and free a page.

Configuration packets are taken in every state. End of chain is accepted only
in the loading state. Position and row indices start at 0 in every block.

A block has no maximum length. Its indices count on past 65,535, and the
output packets carry them modulo 65536, so in a long block the index after
65535 is 0. Decoding is the same on both sides of that wrap, and only the
index field shows it.


Malformed input
===============

The checks run at a packet's last beat in the order of the table, and a packet
gets at most one code. A packet with a code gets one error status packet whose
out_chain is the packet's in_chain, which may be 6 or 7.

====  ===========================================  ==========================================  ========
code  case                                         outcome                                     index
====  ===========================================  ==========================================  ========
2     in_chain is 6 or 7, any type                 consumed and dropped                        0
1     in_type is 3                                 consumed and dropped                        0
3     LLR packet for an unconfigured chain         consumed and dropped                        0
4     LLR packet shorter than 40 beats, for a      counts as the position, missing LLRs are 0  position
      chain that takes it
5     LLR packet longer than 40 beats, for a       beats after the 40th are dropped, counts    position
      chain that takes it                          as the position
6     configuration packet not exactly 3 beats     dropped, shadow unchanged                   0
7     configuration packet with offset 3           dropped, shadow unchanged                   0
8     end of chain with no block loading           ignored                                     0
====  ===========================================  ==========================================  ========

A short or long LLR packet still counts as its position so that later rows
couple the right positions. Its index is the position it was given. Codes 4
and 5 apply only to a packet that its chain takes, so such a packet may first
be held like any other LLR packet. A long packet's position is loaded at its
40th beat, so its row status and decoded packets may come out while the
packet still arrives, and its error 5 packet follows its last beat.


Output packets
==============

Every output packet is a decoded packet or a status packet. out_chain is the
same on all beats of a packet and out_last is 1 on its last beat only.

Decoded packet
--------------

A decoded packet (out_type 0) carries the 256 information bits of one retired
position in 17 beats. Information bit b (0 to 255) is the variable
``(p, b div 64, b mod 64)``, and it is 1 when the final posterior is negative.

========  ==============================================================
beat      out_data
========  ==============================================================
0         position index modulo 65536
1 + m     information bits 16m to 16m + 15, bit n of out_data holding
          information bit 16m + n, for m = 0 to 15
========  ==============================================================

Beats 1 to 4 hold block column 0, beats 5 to 8 column 1, beats 9 to 12
column 2 and beats 13 to 16 column 3. The parity column is not sent.

Status packet
-------------

A status packet (out_type 1) has two beats.

==========  ============  ==============================================
beat        out_data      field
==========  ============  ==============================================
0           15:14         kind
0           13:8          0
0           7:0           value
1           15:0          index
==========  ============  ==============================================

====  ==========  ===================================  ===================================  ==============
kind  packet      value                                index                                out_chain
====  ==========  ===================================  ===================================  ==============
0     row status  unsatisfied checks of the row,       row modulo 65536                     the chain
                  0 to 64
1     error       code, 1 to 8                         position for codes 4 and 5, else 0   bad packet's
2     reset       0                                    0                                    0
====  ==========  ===================================  ===================================  ==============

Kind 3 is never sent. A row status reports the row's last update, and 0 means
that every check of the row was satisfied by the posteriors that update read.


Output order
============

Each chain's decoded and row status packets come in a fixed order. For each
row r from 0 to T:

1. the status of row r,
2. then the decoded packet of position r - 2, when r is 2 or more,
3. then, when r = T, the decoded packets of positions T - 1 (when T is 1 or
   more) and T.

A block therefore sends T + 1 row status and T + 1 decoded packets, for
example:

=====  ===================================================================
T      one chain's packets in order
=====  ===================================================================
0      status 0, position 0
1      status 0, status 1, position 0, position 1
2      status 0, status 1, status 2, position 0, position 1, position 2
4      status 0, status 1, status 2, position 0, status 3, position 1,
       status 4, position 2, position 3, position 4
=====  ===================================================================

Every packet of a block comes before every packet of the next block on the
same chain. The order between chains is free, so packets of different chains
may come in any interleaving (never within a packet). Error packets form a
stream of their own, in the order of the input packets that caused them, and
where they fall between the chains' other packets is free. The reset packet is
the first output after every reset.


Reset
=====

rst_n is sampled at every rising edge of clk and resets the whole block. It
reaches the logic through a registered tree of D stages. D is 3 in this
design. The interface allows any D up to 4, and a sender or receiver should
work with any such value. Let edge k be the first edge that samples rst_n low,
and edge h the first later edge that samples it high again.

* The logic's reset is asserted from edge k + D - 1 until edge h + D - 1, so
  the registers take their reset values at edges k + D to h + D - 1. A single
  low sample (h = k + 1) is a full reset.
* in_ready falls at edge k and rises again at edge h + D. A beat taken at
  edge k is lost with the rest of the block, and no beat moves in from edge
  k + 1 to edge h + D, whatever the pulse length.
* out_valid falls at edge k + D - 1, and the reset status packet is offered
  from edge h + D + 1. So no beat moves at an edge at which any register is
  reset.
* A reset loses everything still in the block, including beats already taken
  and output packets not yet sent. An output packet that the reset cuts short
  never gets its out_last.
* After reset every chain is unconfigured, and the next input beat taken is
  the first beat of a new packet.
* The first output packet after every reset is the reset status packet (kind
  2, out_chain 0). A receiver drops any unfinished packet when it sees it.
* A sender may offer a beat in any cycle after edge k, the cycle in which
  rst_n is released among them. It waits, and the first beat after the reset
  moves at edge h + D + 1 if it is offered then.


Backpressure
============

out_ready may stay low for any time without loss. While it is low the output
buffer fills, and a layer that would release packets waits until the buffer
has room for all of them. Layers of that chain stop at that point, its pages
stop freeing, and once a chain reaches its quota its next LLR packet holds the
input stream. When out_ready rises again the block resumes without any beat
lost or repeated.

in_ready falls when the ingress cannot take more data, when a held LLR packet
is at the head of the stream (a chain at its quota, or a chain whose previous
block is still flushing), and during reset. Because in_ready comes from a
register, the block decides a stall one cycle ahead and keeps a one-entry skid
buffer for the beat taken in that cycle. Since the head of the stream is held,
a chain that is waiting delays the packets behind it on every other chain.
The block bounds no output latency beyond the rates of *Twister-LDPC
specification*, section Throughput.

At the no-conflict rate the engine finishes one position every 90 cycles. An
LLR packet takes 40 input beats, and a position's decoded and row status
packets take 19 output beats, so the input stream needs about 44% of the
cycles and the output stream about 21%.


Shared resources
================

Where two requests can meet on one address or one resource, the outcome is as
follows. Only the output order is seen at the ports, but the testbench's
assertions check the rest.

=========================  ========================================  ==============================================
resource                   requests that can meet                    outcome
=========================  ========================================  ==============================================
posterior bank             decoder read, write-back, ingress write,  A bank makes one access a cycle. In a cycle
                           egress read                               of parity q the decoder read is in pair Pq
                                                                     and the write-back in P(1 - q), so they
                                                                     never meet, and neither waits. An ingress
                                                                     write may take any bank with no decoder
                                                                     access. An egress read may take such a bank
                                                                     only in a pair with no decoder read, since
                                                                     the pair's read bus carries the decoder's
                                                                     word. When both want the same bank, the
                                                                     ingress write goes first and the egress read
                                                                     waits a cycle.
posterior word             decoder read and the word's pending       Cannot meet. A chain's layers start at least
                           write-back                                40 cycles apart, after the previous layer's
                                                                     last write-back.
posterior word             ingress write and decoder read            Cannot meet. A position is read only after
                                                                     all five of its words are written.
posterior page             retirement, egress read and free          The egress reads a retiring page only after
                                                                     the last write-back of the layer that
                                                                     retires it, and frees it after reading its
                                                                     fourth word. No layer touches a retired
                                                                     page, and a freed page is written again
                                                                     only by the ingress for a new position.
free list                  allocation and free in one cycle          A page is never held twice or lost. A
                                                                     position takes the lowest free page of its
                                                                     class. Whether a page freed in a cycle can
                                                                     be given out in the same cycle is free,
                                                                     since no page number is seen at the ports.
check-store slot           rows r and r + 6 of one chain             They share a slot. Row r's last update
                                                                     writes nothing and row r + 6's first update
                                                                     reads nothing, so no live record is lost.
check-store slot           a row's record write and the staging      The write comes first. The check store holds
                           read for its next update                  the staging read until the row's last record
                                                                     write, so the next update of the same row
                                                                     starts 46 cycles after the previous one
                                                                     instead of 40.
check-store macro          record write and staging read in one      The record writes have fixed cycles, 27 to
                           cycle                                     33 cycles after their layer's slot 0 is
                                                                     issued. The staging read waits a cycle.
egress queue               a layer's descriptors                     The layer starts only when all of them fit.
output port                packets of different chains               Order between chains is free, order within
                                                                     a chain is fixed (see Output order).
output port                error packets and other packets           Errors keep their own order, and their place
                                                                     among other packets is free.
chain configuration        configuration packet for a loading or     Only the shadow changes. The running block
                           flushing chain                            keeps its working configuration, and the
                                                                     shadow is copied at the next block's first
                                                                     position.
input port                 LLR packet for a chain at its quota or    The packet is held at the head of the stream
                           still flushing                            until the chain can take it.
=========================  ========================================  ==============================================
