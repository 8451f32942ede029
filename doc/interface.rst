Frevo-MMU Interface
===================

Frevo-MMU translates the instruction and data virtual addresses of one core's eight threads
and walks per-thread hashed page tables on a miss. This document gives everything that is
seen at its ports and registers. The block's internal organization, floorplan and budgets
are in the Frevo-MMU Specification.

1. Conventions
--------------

Every port except the clocks and resets is registered at the block boundary. A transfer
takes place on a rising edge of its clock at which both valid and ready are high. Cycle
numbers count edges of ``clk``. A request accepted at edge T is said to be accepted in cycle
T. An output given in cycle T is loaded into its register at edge T and holds until edge
T+1, so it is first sampled outside the block at edge T+1. A ready output that falls at
edge T therefore stops transfers from edge T+1 on. Multi-bit fields are little-endian, and
bit 0 of a memory word is bit 0 of its lowest byte.

While a valid output is low, every data output of the same group is driven to zero, so
that the outputs are defined in every cycle. The groups are the lookup response, the done
event and the L2 request. ``hrdata`` has no valid, and it is zero except in the cycle in
which a read completes with OKAY.

2. Clocks and Resets
--------------------

The block has two clocks that are asynchronous to each other.

.. table:: Clocks and resets

   ============  =====  ==================================================================
   Port          Dir    Description
   ============  =====  ==================================================================
   ``clk``       in     Core clock, 800 MHz. Every port except the AHB-Lite port.
   ``rst_n``     in     Core reset, active low, asynchronous. Synchronized inside the
                        block with two ``clk`` flip-flops.
   ``hclk``      in     Fabric clock, 500 MHz. AHB-Lite port.
   ``hresetn``   in     Fabric reset, active low. Both edges must be synchronous to
                        ``hclk`` and meet the AHB input budget.
   ============  =====  ==================================================================

Around a change of ``rst_n``, ``clk`` edges are numbered from the first edge after the
change, which is edge 1.
The core domain enters reset at the third ``clk`` edge after ``rst_n`` falls and leaves it
at the third ``clk`` edge after ``rst_n`` rises, because ``rst_n`` passes a two-stage
synchronizer and one distribution register. Its reset state is described in section 10.
``rst_n`` may assert at any time, and must stay low for at least 16 ``clk`` cycles, so
that an AHB handshake request that is open at the reset is withdrawn before the core
domain leaves reset. The AHB slave sees the core reset through a synchronizer on ``hclk``,
and the withdrawal takes up to about 12 ``clk`` cycles.

3. Lookup Ports
---------------

The instruction lookup (prefix ``if_``) and the data lookup (prefix ``ls_``) have the same
signals. Each port takes one lookup per cycle.

.. table:: Lookup port signals (shown for ``if_``)

   ===================  ====  =====  ==========================================================
   Port                 Dir   Width  Description
   ===================  ====  =====  ==========================================================
   ``if_req_valid``     in    1      Lookup request
   ``if_req_ready``     out   1      Request accepted when high with ``if_req_valid``
   ``if_req_va``        in    48     Virtual address
   ``if_req_ctx``       in    16     Context
   ``if_req_tid``       in    3      Thread
   ``if_rsp_valid``     out   1      Response, exactly three cycles after acceptance
   ``if_rsp_status``    out   2      0 hit, 1 miss, 2 retry (3 is never given)
   ``if_rsp_tid``       out   3      Thread of the request
   ``if_rsp_pa``        out   40     Physical address, for a hit only
   ``if_rsp_attr``      out   8      Page attributes, for a hit only
   ``if_done_valid``    out   1      Done event for an earlier miss of this port
   ``if_done_tid``      out   3      Thread of that miss
   ``if_done_fault``    out   1      1 when the walk found no translation
   ===================  ====  =====  ==========================================================

3.1 Responses
~~~~~~~~~~~~~

A lookup accepted in cycle T is answered in cycle T+3 (``rsp_valid`` high for one cycle),
and responses leave in acceptance order. The TLB of the port is indexed with VA[19:13] and
compares VA[47:20] and the context in every way. The outcome is one of the following.

- Hit. A valid entry matches. ``rsp_pa`` is the entry's PA[39:13] followed by VA[12:0], and
  ``rsp_attr`` is the entry's attributes.
- Miss. No entry matches and the miss has been recorded. Exactly one done event for it
  follows later on the same port.
- Retry. Nothing was recorded, and the core may send the lookup again in any later cycle.
  A lookup accepted in cycle T reads its TLB at edge T+1. It gets retry when a fill or a
  sweep takes the TLB's macros at that edge, or when it misses and its thread already has
  four misses recorded or the two-entry miss buffer is full.

``rsp_pa`` and ``rsp_attr`` are zero for miss and retry. The response never depends on the
thread except through the context, since entries are tagged by context and not by thread.

A fill takes the macros of its TLB at two edges. It reads the set at the first, and writes
the chosen way (section 8.5) two edges later. A lookup can read at the edge between them,
and it then sees the TLB without the fill. A TLB takes at most one fill every four cycles,
so with fills back to back its macros are taken at every second edge. No bound is given on
the retries of a lookup. A lookup that is sent again in step with a stream of fills can get
retry for as long as the stream lasts.

3.2 Ready
~~~~~~~~~

``req_ready`` is a registered output and does not depend on ``req_valid``. It falls and
rises again in the following cases, on both ports, with edges counted as in sections 1
and 2.

- Ready falls at the fourth ``clk`` edge after ``rst_n`` falls, and rises at the fourth
  edge after ``rst_n`` rises, one edge after the core domain leaves reset. The first
  request is then accepted at the fifth edge.
- Ready falls at the edge that accepts a demap, and rises when the demap is complete
  (section 4).
- Ready falls at the second edge after the start of a BIST run is sampled, and rises at
  the edge after ``bist_done`` rises (section 7.1).

3.3 Done Events
~~~~~~~~~~~~~~~

Each miss response is followed by exactly one done event on the same port with the same
thread. A port gives at most one done event per cycle, and both ports can give one in the
same cycle. A thread gets at most one done event per cycle, over both ports together.

- ``done_fault`` = 0 means that the core should send the lookup again. Either the
  translation has been written into that port's TLB no later than the cycle of the done
  event, so that a lookup accepted in the following cycle hits, unless a later fill or
  demap has removed the entry or a fill access takes the macros (retry), or the walk was
  cancelled by a demap.
- ``done_fault`` = 1 means that no enabled page size of the thread's tables holds a valid
  translation for the context and VA, or that no page size is enabled for the thread.

The misses of one thread complete in the order in which they were recorded, over both ports
together. Misses recorded in the same cycle count the instruction miss first. The order
between threads is free. A miss whose context and 8 KB page match a walk in flight joins
that walk, so several misses, of one or several threads and either port, can complete from
one walk. Threads that share a context must be given the same tables, because a joined
miss takes the result of a walk through another thread's tables.

4. Demap Port
-------------

The demap port is part of the west edge and is clocked by ``clk``.

.. table:: Demap port signals

   ====================  ====  =====  =====================================================
   Port                  Dir   Width  Description
   ====================  ====  =====  =====================================================
   ``ls_demap_valid``    in    1      Demap request
   ``ls_demap_ready``    out   1      Demap accepted when high with ``ls_demap_valid``
   ``ls_demap_kind``     in    1      0 by page, 1 by context
   ``ls_demap_ctx``      in    16     Context
   ``ls_demap_va``       in    35     VA[47:13] of the page (ignored for a context demap)
   ====================  ====  =====  =====================================================

A page demap removes every TLB entry, in both TLBs, whose context equals ``ls_demap_ctx``
and whose original page contains the given VA, that is, whose VA agrees with it above the
entry's page size. A context demap removes every entry of the context. A demap also:

- cancels the fills of every walk of the same context, for a page demap only those whose
  VA[47:28] equals the demap's (the page size is unknown until the walk ends). A walk's fill
  into a TLB can be cancelled from the start of the walk until the fill is sent to that
  TLB. The misses whose fill is cancelled get done events with ``done_fault`` = 0;
- empties the walk cache, and no bucket read from the L2 before the demap (section 8.4) is
  written into the walk cache after it.

A fill that was sent to its TLB at or before the edge that accepts the demap is written,
and the sweep then removes it if the demap covers it. A walk of another page with the same
VA[47:28] can therefore still fill, while no translation that the demap covers is left in
a TLB. The fill of a walk that ends on the last beat of an L2 read, accepted at edge L, is
sent at edge L+2 when no other fill waits for the same TLB. A demap accepted at edge L+1 or
earlier then cancels it, and one accepted at edge L+2 or later does not. Other fills for
the same TLB, and its limit of one fill every four cycles (section 3.1), delay the send.

``ls_demap_ready`` is low in the same cases as ``req_ready`` (section 3.2). A demap
accepted at edge T lowers ``ls_demap_ready`` and both lookup ready outputs at edge T. On
an idle block, with no walk in flight and no fill waiting to be written, they rise again at
edge T+136, so the next lookup or demap is accepted at edge T+137. Fills that were not
cancelled are written before the sweep, and they delay the rise by the time taken to write
them. A lookup accepted at the same edge as a demap is ordered before it. It reads the TLB
as it stood before the sweep and gets hit or miss, or retry if a fill takes the macros at
its read. Every lookup accepted later is answered after the sweep, so it never uses a
removed entry. The return of ``ls_demap_ready`` shows that the demap is complete.

5. L2 Port
----------

The L2 port on the south edge reads 64-byte page table buckets. It is clocked by ``clk``
and belongs to the core reset domain on both sides.

.. table:: L2 port signals

   ==================  ====  =====  ========================================================
   Port                Dir   Width  Description
   ==================  ====  =====  ========================================================
   ``l2_req_valid``    out   1      Read request, held until accepted
   ``l2_req_ready``    in    1      Request accepted when high with ``l2_req_valid``
   ``l2_req_addr``     out   40     Bucket address; bits 5:0 are always zero
   ``l2_req_id``       out   3      Walk slot number, below the number of slots
   ``l2_rsp_valid``    in    1      Response beat
   ``l2_rsp_ready``    out   1      High whenever the core domain is out of reset
   ``l2_rsp_id``       in    3      Slot number of the request
   ``l2_rsp_data``     in    128    Beat k carries bytes 16k to 16k+15, one bucket entry
   ==================  ====  =====  ========================================================

Each request is answered by exactly four beats with its ``l2_req_id``, in beat order 0 to
3. A slot has at most one request outstanding. Beats of different requests may interleave
in any order. The L2 returns nothing for a request issued before ``rst_n`` was asserted.
A beat whose id has no request outstanding is ignored.

6. AHB-Lite Port
----------------

The AHB-Lite slave on the east edge is clocked by ``hclk``. It takes word transfers only.

.. table:: AHB-Lite signals

   ===============  ====  =====  ============================================================
   Port             Dir   Width  Description
   ===============  ====  =====  ============================================================
   ``hsel``         in    1      Slave select
   ``haddr``        in    12     Byte address
   ``htrans``       in    2      Transfer type; NONSEQ and SEQ start a transfer
   ``hwrite``       in    1      Write
   ``hsize``        in    3      Must be 2 (word)
   ``hwdata``       in    32     Write data
   ``hready``       in    1      Previous transfer complete on the bus
   ``hreadyout``    out   1      Transfer complete
   ``hrdata``       out   32     Read data
   ``hresp``        out   1      0 OKAY, 1 ERROR (two-cycle response)
   ===============  ====  =====  ============================================================

A transfer whose ``hsize`` is not 2, whose ``haddr[1:0]`` is not zero, or whose address is
not in the map below gets the two-cycle ERROR response with no wait state before it, and
has no effect. While no transfer to the block is in its data phase, ``hreadyout`` is high
and ``hresp`` is OKAY.

6.1 Register Map
~~~~~~~~~~~~~~~~

The register map holds 32 table configuration words, the BIST registers and, from release
1.1, the identification register.

.. table:: Register map

   ==============  ============  ======  ===============================================
   Address         Name          Access  Description
   ==============  ============  ======  ===============================================
   0x000 + 8n      TABLE_LO[n]   R/W     Low half of table configuration word n
   0x004 + 8n      TABLE_HI[n]   R/W     High half of word n; a write commits the word
   0x100           BIST_CTRL     R/W     Write bit 0 = 1 to start a run. Read: bit 0
                                         RUNNING, bit 1 DONE, bit 2 FAIL
   0x104           BIST_FAIL     R       Bit m set when macro m failed in the last run
   0x108           IDENT         R       Part number and revision (release 1.1 and later)
   ==============  ============  ======  ===============================================

Word n (0 to 31) is the table of thread n/4 (integer part) for page size n mod 4. The
configuration word is 64 bits wide and is written in two halves.

- A write of TABLE_LO[n] completes with no wait state. It holds the low half, together with
  n, in the fabric domain. A later TABLE_LO write replaces it.
- A write of TABLE_HI[n] whose n matches the held low half writes the whole 64-bit word
  into the table store, sets or clears the enable of that thread and page size from bit 31,
  empties the walk cache, and clears the held half. The write completes once the core
  domain has done all of this.
- A write of TABLE_HI[n] with no held low half, or with one held for another word, gets one
  wait state with OKAY followed by the two-cycle ERROR response, and changes nothing.
- A read of TABLE_LO[n] or TABLE_HI[n] returns the stored word, with bit 31 of the high
  half taken from the enable. The held low half is never read back.

Writes to BIST_FAIL, and writes of BIST_CTRL with bit 0 clear, complete with OKAY and have
no effect. DONE is set when a run ends and is cleared by the next start and by the core
reset. FAIL is the OR of BIST_FAIL. BIST_FAIL is cleared when a run starts.

Every access that reaches core-domain state (a TABLE_HI write, any TABLE read, any BIST
register access) crosses to the core domain through a handshake and inserts wait states.
It gets an ERROR response when the slave sees the core reset at any time during the
handshake, and never stalls the fabric. The slave sees the core reset through a two-flop
synchronizer on ``hclk``, up to about two ``hclk`` cycles late at both of its edges. An
access whose address phase is sampled less than about two ``hclk`` cycles after the core
reset synchronizer releases (at the second ``clk`` edge after ``rst_n`` rises) can
therefore still get ERROR. A TABLE_HI write that reached the core domain before the reset
may still have been stored, so software must write the word again after a core reset in
any case. A TABLE_HI write or a TABLE read during a BIST run also gets ERROR and has no
effect.

6.2 Identification Register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

IDENT exists from release 1.1. In release 1.0, address 0x108 is outside the map and gets
ERROR. IDENT holds the fields below.

.. table:: IDENT fields

   =======  ==============  ======  =============================================
   Bits     Field           1.1     Description
   =======  ==============  ======  =============================================
   31:16    PART_NUMBER     0x464D  Frevo-MMU part number (ASCII "FM")
   15:8     REVISION_MAJOR  0x01    Major revision
   7:0      REVISION_MINOR  0x01    Minor revision
   =======  ==============  ======  =============================================

Release 1.1 reads 0x464D0101. IDENT is answered in the fabric domain, with no crossing to
the core domain and no wait state. A read or a write of IDENT gets OKAY in every state of
the core domain, during a core reset and a BIST run included, and a write has no effect.
The read data of a write is zero. A transfer to 0x108 whose ``hsize`` is not 2 gets ERROR,
as does every other address outside the map, 0x10C included. BIST_FAIL at 0x104 behaves as
in release 1.0.

6.3 Fabric Reset During a Handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake request and its held data are reset only by the core reset, so that a
fabric reset never cuts a transfer that the core domain has already seen. A handshake that
is open when ``hresetn`` asserts completes in the core domain, and its response is dropped.
The first transfer after ``hresetn`` rises is accepted in its address phase. If it crosses
to the core domain, its data phase waits until the old handshake has ended. A TABLE_LO
write, an IDENT access (release 1.1) and a transfer that gets ERROR at the bus side do not
wait for the old handshake.

7. Test Ports
-------------

The test ports are driven by the core's test controller on the east edge.

.. table:: Test ports

   ===============  ====  =====  ============================================================
   Port             Dir   Width  Description
   ===============  ====  =====  ============================================================
   ``scan_en``      in    1      Scan shift enable; 0 in functional operation
   ``test_mode``    in    1      Scan test; takes the core reset straight from ``rst_n``
   ``scan_in``      in    16     Scan chain inputs
   ``scan_out``     out   16     Scan chain outputs; meaningful only while shifting
   ``bist_start``   in    1      A rising edge starts a BIST run
   ``bist_done``    out   1      High from the end of a BIST run until the next start
   ===============  ====  =====  ============================================================

7.1 BIST Run
~~~~~~~~~~~~

A run is started by a rising edge of ``bist_start`` (sampled on ``clk``) or by a write of
BIST_CTRL bit 0. A rising edge counts when ``bist_start`` is first sampled high at or after
the second ``clk`` edge after ``rst_n`` rises, so a level held high through a core reset
starts no run. A start while a run is in progress is ignored, and starts from both sources
in one cycle start one run. The block first drains. Lookup and demap ready fall at edge
S+2, where S is the edge that first samples ``bist_start`` high, so a lookup or demap can
still be accepted at edges S+1 and S+2, and such a demap is complete before the drain
ends. A demap in progress finishes, every recorded miss is walked and gets its done event,
and every L2 response is received. The march test then runs on all 17 macros and compares
the read data. At the end, ``bist_done`` rises, BIST_FAIL holds the result, and the core domain
is in the state that follows a core reset, with every table disabled. The table
configuration must be written again after a run.

.. table:: Macro numbers in BIST_FAIL

   ======  ==========================================
   Bits    Macros
   ======  ==========================================
   0-3     DTLB tag, ways 0 to 3
   4-7     DTLB data, ways 0 to 3
   8-9     ITLB tag, ways 0 and 1
   10-11   ITLB data, ways 0 and 1
   12-13   Walk cache, low and high halves
   14-15   Miss queue store, low and high halves
   16      Table configuration store
   ======  ==========================================

8. Page Tables
--------------

Each thread has one hashed table for each page size. A table is an array of
2\ :sup:`L` buckets of 64 bytes, each holding four 16-byte entries.

8.1 Table Configuration Word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fields of the 64-bit configuration word are as follows.

.. table:: Table configuration word

   =======  ============  =================================================
   Bits     Field         Description
   =======  ============  =================================================
   5:0      reserved      Stored, not used
   39:6     BASE          Table base address, PA[39:6]
   44:40    LOG2_BUCKETS  L; values above 16 are taken as 16
   62:45    reserved      Stored, not used
   63       ENABLE        Table enabled
   =======  ============  =================================================

8.2 Page Sizes and Hash
~~~~~~~~~~~~~~~~~~~~~~~

Page size k has the shift S(k): 13 for 8 KB, 16 for 64 KB, 22 for 4 MB and 28 for 256 MB.
For a lookup of context C and address VA, the page number V is VA[47:S] zero-extended to
48 bits, and the bucket index is

   H = (V[15:0] xor V[31:16] xor V[47:32] xor C) mod 2\ :sup:`L`

The bucket address is (BASE + H) x 64, modulo 2\ :sup:`40`.

8.3 Page Table Entry
~~~~~~~~~~~~~~~~~~~~

Each 128-bit entry has the following fields. Entry e of a bucket is at byte offset 16e.

.. table:: Page table entry

   =========  ========  ==========================================================
   Bits       Field     Description
   =========  ========  ==========================================================
   15:0       CTX       Context
   25:16      reserved
   26         V         Valid
   28:27      SIZE      Page size k
   63:29      VA        VA[47:13]; bits below the page size are ignored
   90:64      PA        PA[39:13]; bits below the page size are ignored
   95:91      reserved
   103:96     ATTR      Attributes, returned with a hit
   127:104    reserved
   =========  ========  ==========================================================

An entry matches a walk of page size k when V is 1, SIZE is k, CTX equals the context, and
VA agrees with the lookup's VA above S(k). The lowest-numbered matching entry of a bucket
is used.

8.4 Walk Order
~~~~~~~~~~~~~~

A walk probes the enabled page sizes of its thread in the order 8 KB, 64 KB, 4 MB, 256 MB,
one bucket per size. The first matching entry ends the walk with a hit. A walk with no
matching entry in any enabled size ends with a fault, and a walk for a thread with no
enabled size faults without an L2 request. The TLB is filled with the 8 KB piece of the
page that holds the missing address, whose PA[39:13] is the entry's PA above S(k) followed
by VA[S(k)-1:13]. The piece keeps the page size for demap.

A probe may be served by the walk cache of recent buckets instead of the L2. A cached
bucket is used only when it holds a matching entry. Otherwise the bucket is read from the
L2 and the cached copy replaced, so that an entry written into memory after a fault is
found on the next walk. The walk cache is emptied by every demap and every table
configuration write, so the L2 traffic and not the translation is all that it changes.

No bucket read from the L2 before a demap or a TABLE_HI write is written into the walk
cache after it. For demaps and TABLE_HI writes alike, a bucket counts as read in the first
cycle in which ``l2_req_valid`` is high for it, not at its acceptance by the L2. A demap
accepted in cycle T comes after every bucket read in cycle T+1 or earlier. A TABLE_HI
write takes effect in the core domain at a point between its address phase and its
completion, so the order between it and a bucket read in that interval is free.

The walk cache holds 64 buckets, indexed by bits 11:6 of the bucket address. A probe is
served without an L2 request when its bucket was read from the L2 by an earlier probe
whose walk has given its done events, no bucket of the same index has been read from the
L2 since, no demap or TABLE_HI write has come after that read, and the bucket holds a
matching entry.

8.5 TLB Fill and Replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk that ends with a hit fills the TLB of each port that has a miss joined to it. A fill
reads the set first. An entry with the same context and VA is overwritten in its way.
Otherwise the lowest-numbered invalid way is written, and with no invalid way the way named
by the set's round-robin pointer, which then advances by one.

9. Requests That Meet
---------------------

Where requests meet on one address or resource, the outcome is as follows.

.. table:: Outcomes of requests that meet

   ==================================  =========================================================
   Case                                Outcome
   ==================================  =========================================================
   Lookup and fill or sweep access of  The lookup gets retry (section 3.1).
   its TLB at its read edge
   Misses on both ports in one cycle   Both are recorded if there is room, the instruction miss
                                       first. If only one fits, the data lookup gets retry. With
                                       the same context and page, the data miss joins the walk
                                       of the instruction miss.
   Miss and the end of the walk it     The miss does not join, and is walked on its own later.
   matches, in one cycle
   Lookup and demap in one cycle       The lookup is ordered before the demap.
   Demap and walks in flight           As section 4. Fills that are not cancelled are written
                                       before the sweep.
   Demap and walk cache writes         The walk cache is emptied, and buckets read before the
                                       demap are not cached after it.
   TABLE_HI write and a walk of that   Each probe uses the whole old word or the whole new word.
   thread
   Walk and AHB access of the table    The order is free. Each sees a whole word.
   store in one cycle
   BIST start and traffic              The block drains first (section 7.1).
   Second BIST start, or both sources  Ignored, or one run.
   L2 beats of different requests      Any order and interleaving.
   Done events of different threads    Any order.
   ==================================  =========================================================

10. Reset Outcomes
------------------

Each reset acts alone on its own domain.

A core reset, at any time and in mid-traffic, clears every TLB entry, every table enable,
the walk cache, the miss queues and the walk slots, stops a BIST run and clears DONE and
BIST_FAIL. Misses recorded before it get no done event. Responses in the lookup pipeline
are dropped. The table store keeps its contents, but every table is disabled. During the
reset every ready output is low, ``l2_req_valid``, ``rsp_valid``, ``done_valid`` and
``bist_done`` are low, and AHB accesses to core-domain state get ERROR (section 6.1).
Ready rises again one edge after the core domain leaves reset (section 3.2), and a miss
then faults until a table is enabled. The fabric domain, including a held low half, is
unchanged.

A fabric reset returns the AHB slave to idle and clears the held low half. The core domain
is unchanged, and a handshake in progress completes there (section 6.3). ``hreadyout`` is
high and ``hresp`` is OKAY during the reset, and a transfer in the first cycle after it is
accepted.
