Plainsong-HDM interface
=======================

Plainsong-HDM sits between the CXL link layer and four DDR5 subchannel
controllers. It receives CXL.mem requests and writes from the host, turns each
host physical address (HPA) into a device physical address (DPA) and a media
line address, tracks the lines that the host caches in an inclusive snoop
filter, and issues reads and writes to the subchannels. Read data never passes
through the block: a subchannel controller returns it to the link layer with
the host's tag. This page gives everything that can be seen at the ports and
registers. You can verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk_core
     - in
     - 1.0 GHz main clock. Every port except the AHB-Lite group is sampled and
       driven on its rising edge.
   * - rst_core_n
     - in
     - Active-low reset of the clk_core domain, asynchronous assertion,
       released internally on clk_core.
   * - hclk
     - in
     - 250 MHz AHB-Lite clock, asynchronous to clk_core.
   * - hresetn
     - in
     - Active-low reset of the hclk domain.
   * - scan_clk
     - in
     - Scan shift clock. Used only while test_mode is 1.
   * - test_mode
     - in
     - 0 in functional use. 1 selects scan_clk for both clock trees and opens
       every clock gate.
   * - scan_en
     - in
     - 0 in functional use. 1 shifts the scan chains.
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - Sixteen scan chains. scan_out is 0 while test_mode is 0.

Link-layer ports (west edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - m2s_req_valid, m2s_req_hdr[99:0]
     - in
     - M2S Req channel. One message in each cycle in which valid is 1.
   * - m2s_req_crd
     - out
     - Returns one M2S Req credit in each cycle in which it is 1.
   * - m2s_rwd_valid, m2s_rwd_hdr[99:0], m2s_rwd_data[511:0], m2s_rwd_mask[63:0]
     - in
     - M2S RwD channel: header, one 64-byte line of data and its byte mask.
   * - m2s_rwd_crd
     - out
     - Returns one RwD credit.
   * - m2s_birsp_valid, m2s_birsp[31:0]
     - in
     - M2S BIRsp channel.
   * - m2s_birsp_crd
     - out
     - Returns one BIRsp credit.
   * - s2m_ndr_valid, s2m_ndr[47:0]
     - out
     - S2M NDR channel. One message in each cycle in which valid is 1.
   * - s2m_ndr_crd
     - in
     - The link layer returns one NDR credit in each cycle in which it is 1.
   * - s2m_bisnp_valid, s2m_bisnp[95:0]
     - out
     - S2M BISnp channel.
   * - s2m_bisnp_crd
     - in
     - Returns one BISnp credit.

Subchannel ports (east edge)
----------------------------

N is 0 to 3. Subchannels 0 and 1 belong to the first DDR5 channel, 2 and 3 to
the second.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - memN_req_valid, memN_req[71:0]
     - out
     - Read or write request to subchannel N.
   * - memN_req_ready
     - in
     - The controller takes the request in a cycle in which valid and ready
       are both 1.
   * - memN_cpl_valid, memN_cpl[23:0]
     - in
     - Completion from subchannel N.
   * - memN_cpl_ready
     - out
     - The block takes the completion in a cycle in which valid and ready are
       both 1.
   * - mem_wd_valid, mem_wd[575:0], mem_wd_id[7:0]
     - out
     - Write data for all four subchannels: data in [511:0], byte mask in
       [575:512] (bit 512 + i enables byte i). mem_wd_id is
       {write tag[5:0], subchannel[1:0]}.
   * - mem_wd_ready
     - in
     - The controllers take the write data when valid and ready are both 1.

AHB-Lite port (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hwdata[31:0], hready
     - in
     - AHB-Lite slave inputs. hburst and hprot are not used.
   * - hreadyout, hrdata[31:0], hresp
     - out
     - AHB-Lite slave outputs. hresp is 1 for ERROR.

Every input goes straight into a flip-flop and every output comes straight from
a flip-flop, so no combinational path runs from an input to an output.

Handshakes and credits
----------------------

The three M2S channels use credits. After rst_core_n is released the block
first clears its snoop filter, which takes 260 clk_core cycles at most. It then
pulses each credit output once for each credit that it grants, one pulse a
cycle. The link layer starts every count at zero after a core reset, adds one
for each cycle in which a credit output is 1, and sends a message only while
its count is above zero. A message that arrives without a credit is lost and
is an error of the link layer. The link layer sends a MemRd or MemInv only
while it holds two or more Req credits, so that one Req credit is always left
for a BIConflict. Without this, MemRd and MemInv messages that wait for a
back-invalidate slot can fill the Req queue, and the BIConflict that the host
needs before it answers a BISnp cannot be sent. The block returns a credit once the message has
left its receive queue, so a credit can come back while the message is still
being processed.

.. list-table::
   :header-rows: 1

   * - Channel
     - Credits granted after reset
   * - M2S Req
     - 8
   * - M2S RwD
     - 10
   * - M2S BIRsp
     - 4

The S2M channels work the other way round. The block starts with no credit
after a core reset, counts each cycle in which s2m_ndr_crd or s2m_bisnp_crd is
1, and sends a message only while it holds a credit. The link layer grants S2M
credits only after the block's first M2S credit pulse following a core reset,
because the block does not count a credit granted at the first three clk_core
edges after rst_core_n rises. It should grant at least four credits on each
channel, and must never have more than 1,023 granted and unused on one
channel, because the block counts up to 1,023 on each.

The subchannel and write-data ports use valid and ready. A valid output stays
1, with its payload unchanged, until the transfer. Ready may be 0 for any
number of cycles. A controller may accept a write request and its write data in
either order, and pairs them by subchannel and write tag.

memN_cpl_ready is 1 in every cycle in which the block can take a completion
from subchannel N. It is 0 while that subchannel's completion register and the
slot behind it are both full, for example while write completions wait for room
in the NDR queue, and through a core reset and the filter clear after it. It
rises in the first or second cycle after the first credit pulse that ends the
clear, whether or not a message or register access has arrived, so a
controller may present a completion in any cycle from then on.

From the second clk_core edge after rst_core_n falls, and for as long as it
stays 0, every credit output, every valid output and every memN_cpl_ready is
0, and no input transfer is taken. The clock must run during a core reset. A core reset also resets
the link layer's CXL.mem state and the subchannel controllers' queues: after
it, nothing that was in flight before it is answered.

Message formats
---------------

Fields not listed are reserved. The block ignores reserved input bits and
drives reserved output bits to 0.

M2S Req header (m2s_req_hdr)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [3:0]
     - opcode
     - 0 MemInv, 1 MemRd, 4 BIConflict. Any other value is taken as MemRd.
   * - [5:4]
     - meta
     - The host's cache state for the line once the request completes:
       0 invalid (I), 2 shared (S), 3 any (A). 1 is taken as I.
   * - [21:6]
     - tag
     - Host tag, returned in the response.
   * - [25:22]
     - ld
     - Logical device.
   * - [71:26]
     - addr
     - HPA[51:6], the line address.

M2S RwD header (m2s_rwd_hdr)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [3:0]
     - opcode
     - 1 MemWr (all 64 bytes, the mask input is ignored), 2 MemWrPtl (bytes
       enabled by m2s_rwd_mask). Any other value is taken as MemWr.
   * - [5:4]
     - meta
     - The host's cache state for the line after the write, coded as for Req.
   * - [21:6]
     - tag
     - Host tag.
   * - [25:22]
     - ld
     - Logical device.
   * - [71:26]
     - addr
     - HPA[51:6].
   * - [72]
     - poison
     - Carried to the subchannel request.

M2S BIRsp (m2s_birsp)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [3:0]
     - opcode
     - 0 BIRspI. Other values are counted as errors and taken as BIRspI.
   * - [15:4]
     - bi_tag
     - The bi_tag of the BISnp that it answers.
   * - [19:16]
     - ld
     - Logical device.

S2M NDR (s2m_ndr)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [3:0]
     - opcode
     - 0 Cmp, 1 Cmp-S, 2 Cmp-E, 4 BIConflictAck.
   * - [5:4]
     - meta
     - The request's meta, with 1 returned as 0.
   * - [21:6]
     - tag
     - The request's tag.
   * - [25:22]
     - ld
     - The request's logical device.

S2M BISnp (s2m_bisnp)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [3:0]
     - opcode
     - 0 BISnpInv, the only kind sent.
   * - [15:4]
     - bi_tag
     - Identifies the pending back-invalidate. It is below MT_DEPTH.
   * - [19:16]
     - ld
     - The logical device that owns the line.
   * - [65:20]
     - addr
     - HPA[51:6] of the line.

Subchannel request (memN_req)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [0]
     - write
     - 1 write, 0 read.
   * - [1]
     - poison
     - For a read, the controller returns poisoned data. For a write, the
       RwD's poison bit.
   * - [35:2]
     - media_addr
     - Media line address {extent[9:0], DPA[29:6]}.
   * - [51:36]
     - tag
     - Host tag, which the controller returns with read data.
   * - [55:52]
     - ld
     - Logical device.
   * - [61:56]
     - wtag
     - Write tag. 0 for a read.
   * - [62]
     - gen
     - Generation of the write tag. 0 for a read.
   * - [63]
     - epoch
     - Read epoch of the subchannel. 0 for a write.

Subchannel completion (memN_cpl)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [0]
     - write
     - 1 for a write, 0 for a read.
   * - [6:1]
     - wtag
     - The write's wtag.
   * - [7]
     - gen
     - The write's gen.
   * - [8]
     - epoch
     - The read's epoch.

A controller presents a read's completion once it has sent the read data to
the link layer, and a write's completion once the write is ordered in media.
A controller holds at most 1,023 reads in flight, because the block counts
each subchannel's reads in each epoch with 10 bits.

Address decoding
----------------

Eight windows map HPA to DPA. Window i covers HPA from its base to base plus
size, both in units of 256 MB. Within a window, the HPA is cut into granules of
2^(8 + ig) bytes, and granules are dealt round-robin to the ways of an
interleave set. This device takes the granules whose index, taken modulo the
number of ways, equals its position.

::

    offset  = HPA - base
    g       = offset >> (8 + ig)
    within  = offset mod 2^(8 + ig)
    if g mod ways == position:
        DPA = dpa_base + ((g div ways) << (8 + ig)) + within

The window also names its logical device. A request matches window i when the
window is enabled, the HPA lies in it, its ld equals the window's, and g mod
ways equals position. If two windows match, the lowest-numbered one is used.

The extent map then places each gigabyte of DPA. Entry DPA[39:30] gives a valid
bit, the subchannel and a 10-bit media extent, and the media line address is
{extent, DPA[29:6]}. A request whose DPA would need bits above 39 is a decode
miss.

A request that matches no window, or whose extent entry is invalid, is a decode
miss. A MemRd that misses is sent to subchannel 0 as a read with poison 1,
media address 0 and its own tag and ld. It counts as a read of subchannel 0 in
flight, with its epoch. A write that misses is dropped and answered with Cmp
at once. A MemInv that misses is answered with Cmp. A BIConflict that misses
is answered with BIConflictAck. Every decode miss adds
one to DECODE_MISS_COUNT and records its address, if the log is empty, in
DECODE_MISS_ADDR. Apart from the read epochs, a decode miss touches neither
the snoop filter nor the ordering rules.

Snoop filter
------------

The snoop filter records every line that the host may hold in its caches,
with its state (S or E) and owning logical device. It has four banks selected
by DPA[7:6], each of 256 sets (DPA[15:8]) by four ways, so it tracks 4,096
lines.

.. list-table::
   :header-rows: 1

   * - Request
     - Filter update
     - Response
   * - MemRd, meta I
     - none
     - read to media
   * - MemRd, meta S or A
     - allocate or update the line as S or E
     - read to media
   * - MemInv, meta I
     - remove the line
     - Cmp
   * - MemInv, meta S or A
     - allocate or update the line as S or E
     - Cmp-S or Cmp-E, no media access
   * - MemWr or MemWrPtl, meta I
     - remove the line
     - write to media, then Cmp
   * - MemWr or MemWrPtl, meta S or A
     - set the line's state to S or E if present, never allocate
     - write to media, then Cmp

A host that keeps a line after writing it has read it with meta S or A first,
so a write never needs to allocate.

To allocate, the block takes the lowest invalid way of the set. If all four are
valid, it evicts the way that the bank's victim pointer names and then advances
the pointer by one. Each bank has its own two-bit pointer, which is 0 after a
core reset. The evicted line becomes a pending back-invalidate: the block sends
BISnpInv with the line's HPA (the reverse of the window's mapping) to its
owner, and the line stays pending until a BIRsp with the same bi_tag arrives.
The host answers with BIRspI once it has dropped the line, after writing it
back first if it was modified.

At most BI_CAP back-invalidates are pending at once (register CONTROL, 16
after reset, 1 to 16). A MemRd or MemInv with meta S or A is taken into the
pipeline only while a back-invalidate can still be started, so once the filter
is full, allocating requests run at no more than BI_CAP divided by the BISnp
round trip, in cycles. Writes, BIRsp and BIConflict are never held back by
this limit. When BI_CAP is lowered while back-invalidates are pending, those
pending finish, and no new back-invalidate starts until fewer than the new
BI_CAP are pending.

A BIRsp whose bi_tag names no pending back-invalidate, or whose ld differs
from the line's owner, is dropped and counted in BIRSP_ERROR_COUNT.

Ordering
--------

Requests meet on one line, one set, one bank, one subchannel and the shared
output channels. The outcome is as follows.

Same line. The block holds a request when an earlier one to its line is still
in progress, and replays held requests once their line is free. Earlier means
sampled at an earlier clock edge. A Req and an RwD to one line that are sampled
at the same edge may be taken in either order. A MemRd or MemInv that waits for
a table entry or a back-invalidate slot may be passed by a later write to its
line, and then sees that write.

* A MemRd or MemInv to a line with a pending back-invalidate waits for the
  BIRsp. One sampled at the edge at which that BIRsp is sampled, or at the
  edge after, may or may not wait for it, with the same outcome.
* A write never waits for a back-invalidate. The host may have to write a
  modified victim back before it answers.
* A read, MemInv or write to a line with a write in flight (from the block's
  decision to the second clock edge after its media completion is taken) waits
  for that write's completion.
* The BISnpInv for a victim line waits until every held write to that line has
  been sent to its subchannel, including writes that arrive after the
  eviction, so a host that keeps writing a victim line delays its BISnp.
* Held requests to one line are replayed in arrival order, except that a held
  write goes ahead of any MemRd or MemInv that still waits for a BIRsp.
  Replayed requests go ahead of new messages.
* Requests that arrive back to back, one to three cycles apart, see each other
  exactly as if they had arrived far apart.
* A write's Cmp is sent after its media completion is taken.

BIConflict. The host sends BIConflict when a BISnp meets a request of its own
to that line. A BIConflict is never held by the ordering rules, takes no table
entry, and passes a MemRd or MemInv that is held at the head of the Req queue.
Its BIConflictAck is sent only after:

* the Cmp of every write to the line that was in flight when the BIConflict
  was decoded, and
* the completion of every read that was sent to the line's subchannel before
  the BIConflict was decoded.

A BIConflict for a line with no BISnp outstanding is acknowledged after the
same waits. BIConflictAcks leave in the order in which their BIConflicts passed
the decision, so an ack also waits for earlier ones. A BIConflict that misses
decode is acknowledged at once.

The block tracks reads by epoch. Each subchannel counts its reads in flight in
two epochs, and a read carries its epoch in memN_req and memN_cpl. A
BIConflict moves its subchannel to the other epoch if that epoch has no read in
flight, and its ack then waits for the old epoch to drain. Otherwise it waits
until the earlier switch has drained, then switches in turn, so that every
BIConflict is acknowledged after the reads that preceded it.

Same set and same bank. A lookup sees every earlier update to its set,
including those not yet written back. A bank takes one lookup a cycle. A lookup
that changes the filter (an allocation, a state change or a removal) is written
back in a later cycle with no lookup in that bank, so a stream of such requests
to one bank runs at one every two cycles.

Same subchannel. Requests leave each subchannel port in the order in which they
passed the decision. Write data leaves mem_wd in the order in which the writes
passed the decision, and may come before or after its request.

Completions. A write completion is taken only if its subchannel, wtag and gen
match a write in flight, and a read completion only if its epoch on that
subchannel has a read in flight. Any other completion is taken, dropped and
counted in STRAY_CPL_COUNT. A completion never frees an entry that it does not
match.

S2M channels. NDR and BISnp messages are sent in the order in which they
became ready. Among NDRs that become ready in one cycle the order is free.

Registers
---------

The registers are in the clk_core domain and are reached from AHB-Lite through
a request and acknowledge handshake. Every access is 32 bits (hsize 2) and
word-aligned. An access of any other size, or to an address not listed, ends
with an ERROR response and has no effect. A write to a read-only register is
ignored and answered OKAY. Reserved bits read as 0, and writes to them are
ignored.

An access takes at most 12 hclk cycles from its address phase, with hreadyout
low until the last. This includes an extent-map access under full traffic and
the first access after an AHB reset. A write to a WINDOW register takes effect
at most 9 clk_core cycles after its access ends. A write to EXTENT_DATA takes
effect before its access ends.

An access whose address phase falls while rst_core_n is low, or at one of the
first four hclk edges after it rises (five when it rises close to an hclk
edge), ends with an ERROR response within four hclk cycles and has no effect,
except that after a core reset shorter than two hclk cycles, a write whose
address phase falls at the first hclk edge after rst_core_n falls may still be
done once. Later accesses are carried out, also during the filter clear. A write that is
under way when the core reset asserts is either completed once or not at all,
and this holds even when its response is ERROR. A write whose request reaches
the core side just after a short core reset is done once, to the register as
the reset left it (an EXTENT_DATA write then goes to entry 0). A read that is
under way when rst_core_n asserts ends with ERROR or returns a value that the
register held.

A reset of the hclk domain alone abandons the access in progress, and its
write may or may not take effect. An access whose address phase falls at the
first hclk edge after hresetn rises, or at any later edge, is carried out. The
clk_core domain keeps running through an AHB reset, and traffic is not
disturbed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - 0x48444D31.
   * - 0x004
     - STATUS
     - RO
     - [0] ready: the filter has been cleared after reset. [12:8] pending
       back-invalidates. [21:16] table entries in use.
   * - 0x008
     - CONTROL
     - RW
     - [4:0] BI_CAP, 16 after reset. A value of 0 is taken as 1, and values
       above 16 as 16. A read returns the value in use.
   * - 0x010
     - DECODE_MISS_COUNT
     - RW
     - Decode misses, saturating at 0xFFFFFFFF. A write clears it and the
       address log.
   * - 0x014
     - DECODE_MISS_ADDR_LO
     - RO
     - [31:6] HPA[31:6] of the first decode miss, [0] valid.
   * - 0x018
     - DECODE_MISS_ADDR_HI
     - RO
     - [19:0] HPA[51:32] of the first decode miss.
   * - 0x01C
     - STRAY_CPL_COUNT
     - RW
     - Dropped completions, saturating. A write clears it.
   * - 0x020
     - BIRSP_ERROR_COUNT
     - RW
     - Dropped or malformed BIRsp messages, saturating. A write clears it.
   * - 0x100 + 0x10 i
     - WINDOW_CTRL i
     - RW
     - [0] enable, [7:4] ways code, [10:8] ig, [15:12] position, [19:16] ld.
   * - 0x104 + 0x10 i
     - WINDOW_BASE i
     - RW
     - [23:0] HPA[51:28] of the base.
   * - 0x108 + 0x10 i
     - WINDOW_SIZE i
     - RW
     - [23:0] size in units of 256 MB.
   * - 0x10C + 0x10 i
     - WINDOW_DPA_BASE i
     - RW
     - [11:0] DPA[39:28] of the window's first byte.
   * - 0x200
     - EXTENT_INDEX
     - RW
     - [9:0] extent map entry for the next EXTENT_DATA access.
   * - 0x204
     - EXTENT_DATA
     - RW
     - Entry EXTENT_INDEX: [0] valid, [2:1] subchannel, [13:4] media extent.
       A read or write of this register reads or writes the entry, then adds
       one to EXTENT_INDEX.

Ways codes are 0 (1 way), 1 (2), 2 (4), 3 (8), 4 (16), 8 (3), 9 (6) and 10
(12). Other codes disable the window. ig runs from 0 (256 B) to 6 (16 KB);
a value of 7 disables the window. position must be below the number of ways, or
the window matches nothing. All registers are 0 after a core reset except
ID and CONTROL, and the extent map is not cleared.

Software changes a window or an extent entry only while no traffic uses it,
because the outcome of a request that meets such a change is not defined.
A window is changed only while the host caches no line through it, and no two
windows may map one DPA.

Throughput and latency
----------------------

The match table has MT_DEPTH = 32 entries. MemRd and MemInv messages use at
most MT_DEPTH - 8 of them, held requests and pending back-invalidates
together, so that writes always find an entry.

The block takes one M2S message (Req or RwD) each cycle and one BIRsp each
cycle, and 64 bytes of write data a cycle with MemWr. With no contention, a
read sampled at clock edge 0 on m2s_req is on its memN_req port after edge 6,
so a controller samples it at edge 7.

Full rate holds while:

* consecutive lookups that change the filter fall in different banks,
* the subchannels, mem_wd and the S2M credits keep up,
* fewer than BI_CAP back-invalidates are pending,
* at most four BIConflicts wait for their BIConflictAck, and
* every write's media completion returns within MT_DEPTH minus 10 cycles,
  counted from the edge at which the controller samples the write to the edge
  at which it presents the completion.

The bound of MT_DEPTH - 10 falls short of the specification, which asks for
full-rate writes (1.00 a cycle, 64 B a cycle) while media completions return
within MT_DEPTH cycles. This is an open miss. Each write holds its table entry
for N + 10 cycles, where N is its completion latency, so at MT_DEPTH 32 full
rate holds only up to 22 cycles. With every completion presented exactly
MT_DEPTH cycles after the controller samples the write, the block takes 0.762
writes a cycle at MT_DEPTH 32 (48.8 B a cycle) and 0.838 at MT_DEPTH 52,
measured by the testbench's write_rate run on commit 31577d4.

MemRd and MemInv never hold more than MT_DEPTH - 8 entries, whether held or
waiting for a BIRsp, so while they fill their share writes still have 8
entries and run at 8 / (N + 10) a cycle or faster.
