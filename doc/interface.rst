Interface of the lookup controller
==================================

The lookup controller takes lookups, table updates and configuration
packets on two 64-bit request lanes and returns one result for every
packet on the result lane of the same number, in the order in which that
lane accepted them. The table has 2^20 entries of 256 bits. Index bits
[1:0] select one of four RLDRAM3 channels, and bits [19:2] address the
entry inside that channel. Every entry is stored with SEC-DED check bits
in all 16 banks of its channel.

This page gives what you see at the ports of ``rlc_top`` and of the
channel partition ``rlc_chan``. The testbench and the reference model are
written from it. Cycle counts are in ``core_clk`` cycles unless a row
says otherwise.

Ports of rlc_top
----------------

================== ===== ======= ========== ==========================================
port               dir   width   clock      function
================== ===== ======= ========== ==========================================
core_clk           in    1                  core clock, 900 ps
core_rst_n         in    1       async      core reset, active low
phy_clk0..3        in    1                  PHY clock of channel N, 1,876 ps
phy_rst_n0..3      in    1       async      PHY reset of channel N, active low
req0_valid         in    1       core_clk   lane 0 flit valid
req0_ready         out   1       core_clk   lane 0 flit accepted when valid is high
req0_data          in    64      core_clk   lane 0 flit
req1_*             ..    ..      core_clk   lane 1, as lane 0
res0_valid         out   1       core_clk   lane 0 result valid
res0_ready         in    1       core_clk   lane 0 result taken when valid is high
res0_data          out   256     core_clk   result data
res0_tag           out   16      core_clk   tag of the packet
res0_status        out   4       core_clk   result status
res1_*             ..    ..      core_clk   lane 1, as lane 0
dfiN_cmd0_valid    out   1       phy_clkN   slot 0 command valid (read or write)
dfiN_cmd0_write    out   1       phy_clkN   slot 0 is a write
dfiN_cmd0_bank     out   4       phy_clkN   slot 0 bank
dfiN_cmd0_addr     out   18      phy_clkN   slot 0 entry address, index[19:2]
dfiN_cmd1_valid    out   1       phy_clkN   slot 1 refresh valid
dfiN_cmd1_bank     out   4       phy_clkN   slot 1 bank to refresh
dfiN_wrdata        out   288     phy_clkN   write data of a slot 0 write, same cycle
dfiN_rddata_valid  in    1       phy_clkN   read data valid
dfiN_rddata        in    288     phy_clkN   read data
scan_en            in    1       any        scan shift enable, 0 in the functional mode
test_mode          in    1       any        test mode, 0 in the functional mode
scan_in            in    36      any        scan chain inputs
scan_out           out   36      any        scan chain outputs
================== ===== ======= ========== ==========================================

``N`` is 0 to 3. Scan chains 0 to 3 belong to the top. Chains
``4 + 8N`` to ``11 + 8N`` are chains 0 to 7 of partition N.

Request lanes
-------------

A flit is transferred at a rising edge of ``core_clk`` where ``valid``
and ``ready`` are both high. ``reqL_ready`` never depends
combinationally on ``reqL_valid``, and you may change or drop a flit that
has not been transferred. The first flit of a packet is its header.

==========  ===========================================================
bits        header field
==========  ===========================================================
[63:60]     opcode: 1 lookup, 2 update, 3 configuration write,
            4 configuration read, any other value is a bad request
[59:44]     tag, returned with the result
[43:40]     zero
[39:32]     register address (configuration packets)
[31:0]      write data (configuration write)
[19:0]      index (lookup and update)
==========  ===========================================================

Bits that an opcode does not use are ignored. A lookup, a configuration
packet and a bad request are one flit. An update is the header followed
by four data flits. Data flit ``k`` (0 to 3) carries entry bits
``[64k+63:64k]``. The lane may hold ``ready`` low between the flits of an
update.

After the last flit of an update, or of a configuration packet for a
channel register, the lane holds ``ready`` low until that packet has
left for its channel, so the lane takes its next flit at the second
rising edge after the last flit at the earliest. Lookups, bad
requests and packets for the top's registers are taken without this
wait. So no update or register packet of a lane stands ahead of a
lookup that the lane has accepted.

Result lanes
------------

A result is transferred at a rising edge where ``resL_valid`` and
``resL_ready`` are both high. Once ``resL_valid`` is high, it and the
result stay unchanged until the transfer. ``resL_ready`` may be held low
for any time, and the lane then stops accepting packets once 128 are
outstanding.

============== ============================================================
packet         result
============== ============================================================
lookup         the 256-bit entry, status as below
update         data zero, status zero
config write   data zero, status zero or bad request
config read    data[31:0] the register value, the rest zero
bad request    data zero, status bad request
============== ============================================================

====== ================ ========================================================
bit    status           meaning
====== ================ ========================================================
0      corrected        a single-bit error was corrected in one or more of the
                        four words of the entry; the corrected words are correct
1      uncorrectable    a word had two or more errors; its data is returned as
                        read, uncorrected
2      channel reset    the read was lost to a reset of its channel; data zero
3      bad request      bad opcode, unmapped register address, or write of a
                        read-only register; data zero
====== ================ ========================================================

Bits 0 and 1 are both set when one word was corrected and another had
two or more errors; the lookup then counts in ECC_CORRECTED and in
ECC_UNCORRECTABLE.

Every packet returns exactly one result on its own lane, in the order in
which the lane accepted the headers. The tag comes back unchanged and is
not interpreted. An update and a configuration write are acknowledged as
soon as the block has taken them into its queue for the target channel
or register, which is before their effect is visible.

Entry content and ordering
--------------------------

Each index holds a sequence of versions. The first is the entry as the
DRAM holds it (all zeros for a DRAM that starts at zero), and after a
core reset an entry whose banks differ returns any bank's data until it
is written again. Every update adds one version. Updates of one index
take effect in the order in which the channel's intake accepts them. For
two updates of one lane, that is the lane's order. An update of X is in
flight until its lane raises ``ready`` again after its last flit. A
lookup of X accepted after that, on either lane, returns that update or
a newer version. For updates of different lanes to one index that are in
flight together, the order is free, and every later lookup of either
lane agrees on the one that was taken last.

A lookup of index X returns one version of X whole, never a mix of two.
The version obeys every rule below.

#. Same lane: it is the newest update of X that the same lane accepted
   before the lookup, or a newer one.
#. Real time: if any result carrying version v of X was transferred on
   either lane before the lookup's header was accepted, the lookup
   returns v or a newer one.
#. No future: it is not newer than the newest update of X whose header
   was accepted, on either lane, before the lookup's result is
   transferred.
#. No going back: on each lane, the versions of X returned are
   non-decreasing in result order.
#. Drain: once the block has been idle for 3,000 cycles (no flit
   offered, every result transferred, no reset), every bank of the
   channel holds the newest version of every entry, and lookups return
   it. A channel can hold 64 acknowledged updates, and their 1,024
   writes take at least 2,134 cycles.

A lookup and an update of X on different lanes that are in flight
together therefore meet in a free order. The lookup returns the old or
the new entry, whole, and the rules above bind the later results.

Shadow-hit latency
------------------

A lookup whose index has an update in the channel's write shadow is
answered from the shadow. An update holds its shadow entry from the
channel's intake until its last write has left on the ``dfi_`` port.
A lookup accepted right after an update of the same index on the same
lane, before the update's 16 writes can have left (they take at least
33 cycles), is such a hit.

The latency is counted in rising edges of ``core_clk``. When no older
lookup of its lane is outstanding and ``resL_ready`` is high, a shadow
hit's result is transferred at the latest at the twelfth edge after the
one that transferred the header. This holds whatever the other lane
is doing and with update walks in progress. The time for which the lane
holds ``ready`` low behind an update or a register packet comes before
the accept and does not count.

In a block with no other packet in flight, a lookup of X that the lane
accepts at the first edge at which it takes a flit after an update of X
is a shadow hit. With ``resL_ready`` high, its result is transferred at
the ninth edge after the one that transferred the header.

A lookup that misses the shadow has no latency bound.

Throughput
----------

With lookups only, random indexes, both lanes offering a flit every
cycle and both result lanes ready, the block returns at least 1,875
results per 1,000 cycles after it has reached a steady state. The
testbench prints this as ``FIGURE read_results_per_kcycle N``.

Registers
---------

The register address is the header's bits [39:32]. The top's registers
are at 0x00 to 0x0F. Channel c's are at ``0x80 + 0x10*c + r``, with r
from 0 to 15. A read or write of any other address, and a write of a
read-only register, returns bad request and changes nothing but
BAD_REQUESTS.

======== ================== ====== ============= ===============================================
address  name               access reset         content
======== ================== ====== ============= ===============================================
0x00     ID                 RO     0x524C_4301   block identifier
0x01     SCRATCH            RW     0             free for software
0x02     BAD_REQUESTS       RO     0             count of packets returned with status bad
                                                 request, saturating at 2^32-1
0x80+    TIMING             RW     0x0000_0005   [3:0] row cycle in phy_clk cycles, 3 to 15;
0x10*c                                           a value under 3 is taken as 3; a read returns
                                                 the value written; bits above the field are
                                                 ignored and read as zero
0x81+    REFRESH            RW     0x0000_0100   [15:0] phy_clk cycles between refresh commands,
0x10*c                                           0, or 64 to 65,535; smaller values are not
                                                 supported; 0 stops refresh; bits above the
                                                 field are ignored and read as zero
0x82+    ECC_CORRECTED      RO     0             lookups returned with status corrected,
0x10*c                                           saturating
0x83+    ECC_UNCORRECTABLE  RO     0             lookups returned with status uncorrectable,
0x10*c                                           saturating
======== ================== ====== ============= ===============================================

A configuration packet takes effect in its lane's order relative to the
other packets of that lane for the same channel. A channel register
write reaches its channel within 24 ``phy_clkN`` cycles after its lane
raises ``ready`` again after it, or after a reset of the channel ends. A
write of TIMING under traffic applies to every DRAM command issued after
the write reached the channel, and never to an earlier one. A write of a
top register and a bad request act before their result is transferred.
A packet is in flight until it has acted. A read returns the value at
the time the read reached its register, so it may or may not include the
effect of packets of the other lane in flight together.

Channel port (dfiN\_)
---------------------

Each channel drives two x36 RLDRAM3 devices, 72 bits wide, through a
PHY at half the DRAM clock. Every ``dfiN_`` output changes only after a
rising edge of ``phy_clkN``, and inputs are sampled at its rising edge.
In one ``phy_clkN`` cycle the block may send one read or write in slot 0
and one refresh in slot 1. A read or write moves one BL4 burst of 288
bits.

* A write carries its data on ``dfiN_wrdata`` in the cycle of its command.
* The PHY returns the data of each read on ``dfiN_rddata`` with
  ``dfiN_rddata_valid``, 4 to 24 ``phy_clkN`` cycles after the command,
  in command order.
* Two commands to one bank, in any slots, are at least TIMING[3:0]
  ``phy_clkN`` cycles apart, counted between the cycles of the commands.
  This holds across a TIMING write and across resets.
* When REFRESH is not zero, the block sends one refresh every REFRESH
  cycles of the channel's own ``phy_clkN``, to banks 0 to 15 in turn,
  each bank's refresh at most 32 cycles late. The refresh interval of a
  bank is then 16 times REFRESH. A REFRESH write acts when it reaches
  the channel. Refreshes already owed are still sent, and the next one
  comes at most the new REFRESH cycles later. No refresh is sent during
  a reset. The refresh count stops while a PHY reset of the channel is
  asserted and goes on after it. After a PHY reset the owed refreshes,
  at most three, are sent first, and a refresh that was in the command
  crossing when the reset came is lost, so its bank waits for its next
  turn. A core reset clears the count and starts refresh again at bank
  0, with the first refresh due REFRESH cycles after the reset ends. The
  32-cycle bound applies again once the owed refreshes have been sent.
* An update writes its entry to banks 0 to 15 in this order.

The 288 bits are four (72,64) SEC-DED words. Word k (0 to 3) is
``dfiN_wrdata[72k+71:72k]``, with entry bits ``[64k+63:64k]`` in its bits
[63:0] and its check bits c[7:0] in bits [71:64]. Data bit i is assigned
an 8-bit column: for i from 0 to 55, the i-th smallest 8-bit value with
exactly three bits set; for i from 56 to 63, the (i-56)-th smallest with
exactly five bits set. Check bit j is the XOR of every data bit whose
column has bit j set. On a read, a syndrome of zero is a good word, a
syndrome equal to a data column or to a single bit ``1 << j`` is a single
error, corrected, and any other syndrome is uncorrectable. An all-zero
word is a good word, so a DRAM that starts at zero reads as a table of
zeros.

Resets
------

Each reset is asserted low at any time, with no relation to any clock,
and is taken into every domain that it affects through a synchronizer,
so that its assertion and its release both reach the registers on a
clock edge of their own domain. Each reset must stay low for at least
100 ns, with every clock running. That covers two synchronizers, the
24 cycles in which read data from before the reset can still return, and
one row cycle.

========================= =====================================================================
reset alone               what it does
========================= =====================================================================
core_rst_n                Clears the whole block, both sides of every channel's crossings and
                          every PHY sequencer. ``req0_ready`` and ``req1_ready`` are low, no
                          result is valid and no DRAM command is sent during the reset. Every
                          packet outstanding is lost without a result. Read data arriving
                          during the reset is discarded. The DRAM is not reset, so an entry
                          whose update was being written can differ between its banks: you
                          must reload the table after a core reset. Registers return to their
                          reset values.
phy_rst_nN                Clears channel N's PHY sequencer and both sides of its two crossings.
                          No DRAM command is sent and read data is discarded during the reset.
                          A lookup accepted after ``phy_rst_nN`` falls returns data. One
                          accepted before may return data or retire with status channel reset,
                          and retires if its read was sent and its data had not returned when
                          the pin fell. Every update whose last write had not left is written
                          again to all 16 banks, from bank 0, after the reset. So can be an
                          update whose last write left in the last two ``phy_clkN`` cycles
                          before ``phy_rst_nN`` fell, since its completion is lost with the
                          crossings, and it holds its shadow credit until the new walk ends.
                          The channel's registers are sent to the PHY side again before any
                          DRAM command. The request and result lanes keep running, and packets
                          for channel N are queued and served after the reset. Other channels
                          are not affected. No entry is lost or left mixed.
========================= =====================================================================

When resets overlap, the effects add. A reset takes hold at a port at
the third rising edge of the port's clock after its pin falls, or the
fourth when the fall meets an edge, and from the next edge on the rules
of the reset apply. Transfers up to then still happen, and packets
accepted then are lost with the others. A port accepts no transfer
while the logic behind it is in reset: the request lanes during a core
reset, and ``dfiN_rddata`` during either reset that covers channel N.
The first flit that you offer in the cycle after ``core_rst_n`` rises
is accepted by the fifth rising edge of ``core_clk`` after the rise.

Updates for a channel wait in its write shadow until their walks end,
and no walk ends during a PHY reset of the channel. Each lane holds 32
shadow credits for each channel. If the last write of every update of
lane L for channel N has left on ``dfiN_`` at least 20 cycles before
``phy_rst_nN`` falls, lane L takes the last flits of 32 updates for
channel N during the reset, and holds ``ready`` low at the last flit of
a 33rd until the reset has ended and a walk has ended.

Channel partition rlc_chan
--------------------------

``rlc_top`` holds four copies of ``rlc_chan``. Its ``dfi_`` ports are the
channel port above without the number. The ports that it shares with
the top are these.

============== ===== ====== ==================================================================
port           dir   width  function
============== ===== ====== ==================================================================
core_clk       in    1      core clock
core_rst_n     in    1      core reset, active low, asynchronous
phy_clk        in    1      PHY clock of this channel
phy_rst_n      in    1      PHY reset of this channel, active low, asynchronous
rq_valid       in    1      a packet is offered
rq_lane        in    1      lane of the packet
rq_ready       out   2      bit L: a packet of lane L is accepted when rq_valid is high
rq_op          in    2      0 lookup, 1 update, 2 configuration write, 3 configuration read
rq_tag         in    16     tag
rq_slot        in    7      reorder slot of the packet in its lane
rq_index       in    18     entry address, index[19:2]
rq_reg         in    4      channel register number, 0 to 3, and 0 or 1 for a write; other
                            numbers are not allowed
rq_data        in    256    update entry, or write data in [31:0]
rs0_valid      out   1      lane 0 result valid
rs0_ready      in    1      lane 0 result taken
rs0_data       out   256    result data
rs0_tag        out   16     tag
rs0_slot       out   7      reorder slot
rs0_status     out   4      status
rs0_credit     out   1      one cycle high for each shadow entry of lane 0 freed
rs1_*          ..    ..     lane 1, as lane 0
scan_en        in    1      scan shift enable
test_mode      in    1      test mode
scan_in        in    8      chains 0 to 5 on core_clk, 6 and 7 on phy_clk
scan_out       out   8      chain outputs
============== ===== ====== ==================================================================

A packet is transferred at a rising edge where ``rq_valid`` is high and
``rq_ready[rq_lane]`` is high. ``rq_ready`` never depends combinationally
on the other ``rq_`` inputs. The partition returns results of lookups
and configuration reads only, on ``rs0_`` or ``rs1_`` by lane, with the
same handshake as the result lanes. The results of one lane leave in any
order, and the top restores the lane's order by slot.

The rules of Entry content and ordering hold at ``rlc_chan`` with the
transfer on ``rq_`` as the acceptance and the transfer on ``rsL_`` as
the result. Versions follow the intake order, and rule 4 holds in the
intake order of each lane's lookups.

When packets of both lanes wait for one ``rq_`` port, the top offers
the lanes in turn, so that one lane's backlog delays a packet of the
other lane by at most one cycle. In a cycle in which both bits of
``rq_ready`` are low, the top keeps offering the same packet, so the
pause delays only that packet and passes the port to neither lane.

The partition may hold both bits of ``rq_ready`` low for one cycle so
that a waiting walk read can use the shadow memory. It does so at most
once for each update walk. Outside a reset, and besides the walk pause,
bit L of ``rq_ready`` is low only while lane L's queue region of 64 is
full or its bypass queue of four (shadow hits, configuration reads, and
lookups not yet matched against the shadow tags) is full.

The top holds 32 shadow credits for each lane and channel. It sends an
update only with a credit of its lane, and each ``rsL_credit`` pulse
returns one. A partition therefore never lacks a shadow entry for an
update that it is offered. A request lane does not accept the last flit
of an update while the update's channel has no credit for the lane, so
no lookup is accepted behind an update that would have to wait.

The partition's function needs only the credit rule. The order of the
lanes, the slots and the packet offered while both bits of ``rq_ready``
are low are free; the top's turns and its keeping of the packet serve
the shadow-hit bound.
