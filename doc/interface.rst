DCOH interface
==============

The gateway has four interfaces: the host link (north edge), the L2 fabric
port (south edge), the AHB-Lite configuration port and the clock, reset and
test pins (west edge). Every port except the AHB port runs on ``clk``. Every
input is captured in a register next to its pin and every output is driven
from a register, so a port's timing never depends on the logic behind it.

This document gives what a model of the host, the L2 or an AHB master needs
to drive the gateway and check it. The parameter ``TRACKER_ENTRIES`` (N,
50 in this design) sets the number of request credits and tracker entries;
``BLOCKED_ENTRIES`` is N/2.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - main clock, 0.886 ns
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asynchronous assertion
   * - ``lnk_rx_hdr_valid``
     - in
     - 1
     - a header is in ``lnk_rx_hdr`` this cycle
   * - ``lnk_rx_hdr_vc``
     - in
     - 2
     - virtual channel of that header
   * - ``lnk_rx_hdr``
     - in
     - 128
     - header, host to gateway
   * - ``lnk_rx_data_valid``
     - in
     - 1
     - a line is in ``lnk_rx_data`` this cycle
   * - ``lnk_rx_data``
     - in
     - 512
     - line data, host to gateway
   * - ``lnk_rx_credit_snp``, ``_rsp``, ``_dat``
     - out
     - 1 each
     - one-cycle pulse returns one credit of that host-to-gateway channel
   * - ``lnk_tx_hdr_valid``
     - out
     - 1
     - a header is in ``lnk_tx_hdr`` this cycle
   * - ``lnk_tx_hdr_vc``
     - out
     - 2
     - virtual channel of that header
   * - ``lnk_tx_hdr``
     - out
     - 128
     - header, gateway to host
   * - ``lnk_tx_data_valid``
     - out
     - 1
     - a line is in ``lnk_tx_data`` this cycle
   * - ``lnk_tx_data``
     - out
     - 512
     - line data, gateway to host
   * - ``lnk_tx_credit_req``, ``_rsp``, ``_dat``
     - in
     - 1 each
     - one-cycle pulse gives the gateway one credit of that gateway-to-host channel
   * - ``l2_rx_valid``, ``l2_rx_ready``
     - in, out
     - 1, 1
     - handshake, L2 to gateway
   * - ``l2_rx_hdr``
     - in
     - 128
     - header, L2 to gateway
   * - ``l2_rx_data``
     - in
     - 512
     - line data, L2 to gateway
   * - ``l2_tx_valid``, ``l2_tx_ready``
     - out, in
     - 1, 1
     - handshake, gateway to L2
   * - ``l2_tx_hdr``
     - out
     - 128
     - header, gateway to L2
   * - ``l2_tx_data``
     - out
     - 512
     - line data, gateway to L2
   * - ``l2_req_credit``
     - out
     - 1
     - one-cycle pulse returns one L2 request credit
   * - ``hclk``
     - in
     - 1
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asynchronous assertion
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable, scan test mode (both 0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain ends; ``scan_out`` is 0 until the chains are stitched

Headers
-------

Link and fabric headers share one layout. Fields that a message does not use
are sent as zero and ignored on receipt.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``opcode``
     - message type, per direction (tables below)
   * - 11:4
     - ``tag``
     - transaction tag (see each message)
   * - 57:12
     - ``addr``
     - line address, 46 bits (byte address bits 51:6)
   * - 58
     - ``dirty``
     - fabric only: the message carries a dirty line in its data slot
   * - 59
     - ``shared``
     - fabric only: the L2 keeps a shared copy after a snoop
   * - 127:60
     - reserved
     - zero

The filter splits the line address into bank (bit 0), set (bits 8:1) and tag
(bits 45:9).

Answers (``GO_E``, ``DATA_S``, ``DATA_E``, ``WB_ACK``, ``SNP_RSP``,
``BINV_ACK``) are matched by their tag, and their address field is not read.

Host link
---------

The link has four virtual channels, given in ``lnk_*_hdr_vc``.

.. list-table::
   :header-rows: 1

   * - vc
     - name
     - host to gateway
     - gateway to host
   * - 0
     - ``SNP``
     - snoops
     - never used
   * - 1
     - ``REQ``
     - never used
     - reads and upgrades
   * - 2
     - ``RSP``
     - grants and writeback completions
     - snoop responses without data
   * - 3
     - ``DAT``
     - read data with its grant
     - writebacks and snoop responses with data

A message is one header. A message on the ``DAT`` channel also carries its
line in the data slot of the same cycle: ``*_data_valid`` is high exactly
when ``*_hdr_valid`` is high with ``*_hdr_vc`` = 3. The link is ordered:
every message arrives in the order it was sent, across all channels, and it
is never refused or retried.

Host to gateway
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - vc
     - tag
     - meaning
   * - 1
     - ``SNP_INV``
     - SNP
     - host snoop id
     - the host wants the line exclusive: the GPU gives it up and returns dirty data
   * - 2
     - ``SNP_DATA``
     - SNP
     - host snoop id
     - the host wants a shared copy: the GPU keeps at most a shared copy and returns dirty data
   * - 3
     - ``GO_E``
     - RSP
     - tracker entry
     - an ``UPGRADE`` is granted; the GPU now owns the line
   * - 4
     - ``WB_ACK``
     - RSP
     - write-back tag
     - a ``WB`` is complete
   * - 5
     - ``DATA_S``
     - DAT
     - tracker entry
     - read data, granted shared (answers ``RD_SHARED``)
   * - 6
     - ``DATA_E``
     - DAT
     - tracker entry
     - read data, granted exclusive (answers ``RD_SHARED`` or ``RD_OWN``)

Gateway to host
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - vc
     - tag
     - meaning
   * - 1
     - ``RD_SHARED``
     - REQ
     - tracker entry
     - read the line for a shared copy; answered by ``DATA_S`` or ``DATA_E``
   * - 2
     - ``RD_OWN``
     - REQ
     - tracker entry
     - read the line for ownership; answered by ``DATA_E``
   * - 3
     - ``UPGRADE``
     - REQ
     - tracker entry
     - ownership of a line the GPU holds shared; answered by ``GO_E``
   * - 4
     - ``WB``
     - DAT
     - write-back tag
     - dirty line leaving the GPU; answered by ``WB_ACK``
   * - 5
     - ``RSP_I``
     - RSP
     - host snoop id
     - snoop answer: the GPU holds no copy
   * - 6
     - ``RSP_S``
     - RSP
     - host snoop id
     - snoop answer: the GPU keeps a shared copy
   * - 7
     - ``RSP_I_DATA``
     - DAT
     - host snoop id
     - snoop answer with the dirty line: the GPU holds no copy
   * - 8
     - ``RSP_S_DATA``
     - DAT
     - host snoop id
     - snoop answer with the dirty line: the GPU keeps a shared copy

Each snoop gets exactly one answer, with the snoop's address. The answer to
``SNP_INV`` is ``RSP_I`` or ``RSP_I_DATA``; the answer to ``SNP_DATA`` is any
of the four.

The host must keep these rules, which the gateway relies on:

* It sends a message only with a credit of that channel, and sends no header
  on ``REQ`` and no line without a ``DAT`` header.
* It answers each request exactly once and never waits for a snoop answer
  before it sends the answer to a request. It may hold a writeback's
  ``WB_ACK`` until its own snoop to that line is answered.
* A ``WB`` that reaches the host while its own snoop to the same line is
  outstanding carries the line's value. That snoop's answer can then be
  ``RSP_I``, because the writeback was sent first.
* It sends at most one snoop to a line until that snoop is answered, and it
  orders snoops and requests to one line as they arrive on the link.

Credits
~~~~~~~

Each channel has its own credit count. A pulse on a credit output returns one
credit; a channel never carries more messages than it holds credits.

.. list-table::
   :header-rows: 1

   * - channel
     - credits
     - returned by the gateway when
   * - host to gateway ``SNP``
     - 8
     - the snoop leaves the snoop queue for the filter pipeline
   * - host to gateway ``RSP``
     - 4
     - the message is taken: the pulse is driven from the clock edge after
       the one at which the ingress register captures the message
   * - host to gateway ``DAT``
     - 4
     - the line is written to the fill buffer: the pulse is driven from the
       clock edge after the one at which the ingress register captures the
       message
   * - gateway to host ``REQ``, ``RSP``, ``DAT``
     - set by the host
     - (the gateway counts up to 63 credits on each)

After ``rst_n`` the gateway clears its filter (the sweep, 256 cycles) and then
returns its full credit count on each host-to-gateway channel, one pulse per
cycle on each output. The link layer must not send its own first credit on
``lnk_tx_credit_*`` until it has seen the gateway's first credit on
``lnk_rx_credit_*``, so that no credit reaches the gateway while its counters
are still held in reset. The gateway starts every gateway-to-host count at
zero.

A tracker entry's request carries the entry index (0 to N - 1) as its tag.
A ``WB`` carries a write-back tag, 128 plus the index of the write-back slot
that keeps it until its ``WB_ACK`` (128 to 135), so an entry can be used
again while its ``WB`` is still unacknowledged. The host returns the tag in
the answer.

Host messages that the gateway does not expect (a ``REQ`` header, a response
with a tag that has no request outstanding, a ``WB_ACK`` with a tag that is
not a write-back tag in use, an unknown opcode) are dropped and counted in
the event counter ``proto_error``. Their credit is returned. A message with
an unknown opcode on ``SNP`` is not counted in counter 0, and its credit
comes back as on ``RSP`` and ``DAT``.

L2 fabric port
--------------

Each direction is one valid/ready channel: a beat moves when ``valid`` and
``ready`` are both high at a clock edge, and carries one header and its data
slot. ``l2_rx_data`` is read only for a message with ``dirty`` = 1;
``l2_tx_data`` is valid only for fills. The gateway holds ``l2_tx_valid`` and
the beat stable until it is taken. ``l2_rx_ready`` is low only in reset and
during the sweep: the gateway never refuses a snoop answer or a
back-invalidate answer, and requests are paced by credits.

L2 to gateway
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - tag
     - credit
     - meaning
   * - 1
     - ``RD_SHARED``
     - L2 request id
     - yes
     - the L2 holds no copy and wants a readable one
   * - 2
     - ``RD_OWN``
     - L2 request id
     - yes
     - the L2 holds no copy and wants an owned one
   * - 3
     - ``UPGRADE``
     - L2 request id
     - yes
     - the L2 holds a shared copy and wants ownership
   * - 4
     - ``EVICT``
     - L2 request id
     - yes
     - the L2 gives up its copy; ``dirty`` = 1 says that the copy is dirty
       and the L2 keeps it until it is pulled (see below)
   * - 5
     - ``SNP_RSP``
     - forwarded-snoop tag
     - no
     - answer to a forwarded snoop; ``dirty`` = 1 with the line, ``shared`` = 1 if the L2 keeps a shared copy
   * - 6
     - ``BINV_ACK``
     - back-invalidate tag
     - no
     - answer to a back-invalidate; ``dirty`` = 1 with the line; the L2 no longer holds the line

Each request uses one credit. The L2 starts with no credits; after the sweep
the gateway pulses ``l2_req_credit`` N times. After that the credit of a
request comes back when its tracker entry retires, or earlier: when the
entry's fill or grant has been taken (for at most three entries at a time),
or, for a clean ``EVICT`` that took an ``EVICT`` slot, at once. The gateway pulses ``l2_req_credit`` at most once a cycle
and keeps count of credits owed, so a credit may come back a few cycles
after its event. The L2 never holds more than N credits, and can therefore
keep N requests in flight. A request that arrives while every entry is in
use waits inside the gateway and is never refused. The
L2 sends no second request with the same request id before the first is
answered, and answers every forwarded snoop and back-invalidate without
waiting for its own requests.

The request id is returned in the answer. An ``EVICT`` has no answer beyond
its credit. An ``EVICT``'s request id may be used again as soon as the
``EVICT`` has been sent.

Gateway to L2
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - tag
     - meaning
   * - 1
     - ``FILL_S``
     - L2 request id
     - read data, shared (answers ``RD_SHARED``)
   * - 2
     - ``FILL_E``
     - L2 request id
     - read data, owned (answers any read, or an ``UPGRADE`` whose shared copy was taken by a snoop)
   * - 3
     - ``GRANT_E``
     - L2 request id
     - ownership without data (answers ``UPGRADE``)
   * - 4
     - ``SNP_INV``
     - forwarded-snoop tag
     - give up the line, with dirty data
   * - 5
     - ``SNP_DATA``
     - forwarded-snoop tag
     - keep at most a shared copy, with dirty data
   * - 6
     - ``BINV``
     - back-invalidate tag
     - give up the line, with dirty data

``FILL_S``, ``FILL_E`` and ``GRANT_E`` carry no address (zero), and the L2
matches them by request id.

An ``UPGRADE`` is answered by ``GRANT_E`` when the gateway can show that the
L2 still holds its shared copy when the gateway sends the request to the
host, and by ``FILL_E`` otherwise, because the request then goes to the host
as a read for ownership. The L2 must accept either. The gateway sends
``RD_OWN`` and the L2 gets ``FILL_E`` in each of these cases:

* the filter does not show the line held shared at the upgrade's lookup,
  which includes a line in a set whose eight ways all hold two-bit errors;
* the gateway forwards a snoop of the line (``SNP_INV`` or ``SNP_DATA``)
  after the ``UPGRADE`` has arrived and before the request is sent;
* since the L2's last fill or grant of the line, the gateway has forwarded
  a ``SNP_DATA`` of it while the L2 held it shared, which happens only when
  a two-bit error hides the set (Error correction).

In the last two cases the L2 gets ``FILL_E`` also when its answer kept the
copy (``shared`` = 1).

A dirty ``EVICT`` ends at the first ``BINV`` or forwarded snoop of that line
that the L2 receives after sending it: the L2 answers that message with the
line (``dirty`` = 1) and then holds no copy. A later ``BINV`` of the line is
answered with ``dirty`` = 0. A clean ``EVICT`` drops the copy at once.

Normal operation
----------------

Snoops
~~~~~~

A snoop goes from the ingress register through the snoop queue (8 entries,
bypassed when empty) to the filter pipeline. If the filter shows that the L2
holds no copy, the gateway answers at once with ``RSP_I``; it is then on the
link six cycles after the clock edge that loaded it into the ingress
register. A ``SNP_DATA`` to a line that the L2 holds shared is answered
``RSP_S`` at once. Every other hit is forwarded to the L2, and the gateway
answers the host when the L2 answers, with the L2's data if it was dirty.

Requests
~~~~~~~~

Each L2 request takes a tracker entry (the entry index is the link tag) and
a filter lookup. A clean ``EVICT`` to a line with no request in the tracker
takes one of two ``EVICT`` slots instead, when one is free, and needs only
its lookup. The lookup decides the host request and reserves a way for
the line:

.. list-table::
   :header-rows: 1

   * - L2 request
     - filter shows the line
     - host request
     - L2 answer
   * - ``RD_SHARED``
     - not held
     - ``RD_SHARED``
     - ``FILL_S`` or ``FILL_E`` as granted
   * - ``RD_OWN``
     - not held
     - ``RD_OWN``
     - ``FILL_E``
   * - ``UPGRADE``
     - held shared
     - ``UPGRADE``
     - ``GRANT_E``
   * - ``UPGRADE``
     - not held
     - ``RD_OWN``
     - ``FILL_E``
   * - ``EVICT``
     - held
     - ``WB`` if dirty, else none
     - none

When the host's answer arrives, the gateway delivers the fill or grant to
the L2, marks the line in the filter with its new state, replays any snoops
that waited for the entry, and returns the request credit.

Where the reserved way's set is full, the gateway picks a victim way (per
bank round robin) and sends ``BINV`` for it before the request goes to the
host. A dirty victim is written back to the host with ``WB``. An ``EVICT``
is handled the same way: the gateway pulls a dirty line with ``BINV`` and
writes it back.

Meeting on one line
-------------------

These outcomes hold wherever two messages meet on one line or one resource.
Where an order is not given, it is free, and a checker must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - snoop and L2 request to one line in the same cycle
     - the snoop is ordered first; the request sees the filter as the snoop
       leaves it
   * - snoop to a line whose request is allocated but not yet sent to the host
     - the snoop is handled at once from the filter; the request is sent only
       after the snoop has left the filter pipeline, and an ``UPGRADE`` is
       sent as ``RD_OWN`` if the snoop was forwarded to the L2
   * - snoop to a line whose request has been sent, or is completing
     - the snoop waits in the blocked-snoop queue; when the request completes
       (fill or grant taken by the L2, new state written to the filter) the
       waiting snoops replay in arrival order, ahead of any later request to
       the line, and are handled from the filter as new snoops are
   * - snoop that arrived before a request to its line was allocated
     - the request is not sent to the host until that snoop has been answered
       or has joined the blocked-snoop queue
   * - two L2 requests to one line
     - the second takes its own entry and waits until the first has retired
   * - snoop to a line of an L2 ``EVICT`` that has not yet been looked up
     - the snoop is handled from the filter like any snoop; if it is
       forwarded, the L2's answer carries a dirty line and ends the ``EVICT``
   * - snoop to a victim, or to an evicted line after its lookup, before
       its data is written back
     - the snoop waits until the writeback has left on the link (a clean
       line: until the L2 has answered the ``BINV``) and is then answered
       ``RSP_I``; a clean ``EVICT`` never holds a snoop
   * - L2 request to a line whose snoop answer from the L2 has not yet left
       on the link
     - the request leaves on the link after that answer
   * - L2 request to a line whose forwarded snoop the L2 has not yet
       answered
     - the request waits for the L2's answer and then leaves on the link
       after it; a request to another line of the same bank and set may
       wait in the same way
   * - L2 request to a victim or evicted line
     - the request waits until the entry that holds the victim has retired,
       and for a dirty victim or dirty ``EVICT`` until the host's ``WB_ACK``
       of its ``WB``; a request to another line of the same bank and set may
       wait in the same way, except a clean ``EVICT`` in an ``EVICT`` slot
   * - set conflict with every way of the set reserved by other requests
     - the request waits and looks up again when one of those entries retires
   * - set conflict, or dirty ``EVICT``, while all eight write-back slots
       are in use (each from its lookup until its ``WB_ACK``, or until a
       clean answer to its ``BINV``)
     - no ``BINV`` is sent; the request holds no snoop, waits, and looks up
       again when a slot frees
   * - blocked-snoop queue full
     - new snoops wait in the snoop queue, which holds back the host's snoop
       credits; replays always go ahead
   * - no host ``RSP`` or ``DAT`` credit, ``l2_tx_ready`` low, forwarded-snoop
       table or snoop-response lines used up
     - new snoops wait in the snoop queue; nothing already in the filter
       pipeline waits
   * - no host ``REQ`` credit
     - requests wait in the tracker; snoops go on
   * - L2 uses all N request credits
     - it can send no further request until a credit comes back

Snoops to different lines and requests to different lines are answered in
any order. Host answers and data are always taken when they arrive.

Error correction
~~~~~~~~~~~~~~~~

Every filter entry carries (64,57) SEC-DED check bits. A single-bit error is
corrected on use and the corrected word is written back with the next write
to that word. A way with a two-bit error is never taken as a miss: a snoop to
its set that would be answered ``RSP_I`` or ``RSP_S`` is forwarded to the L2
instead. Such a way is never a hit, a free way or a victim either, and no
write changes it: a write to its word writes the bad half back unchanged,
and the install of a request whose reserved way has gone bad writes nothing,
so the way stays until the sweep after the next ``rst_n``. A request whose set has no free way and
no victim waits while any way of the set that holds no error is still
reserved, as when every way is reserved. A request whose set holds eight
ways with two-bit errors goes to the host at once: a read is answered as
usual, an ``UPGRADE`` is answered ``FILL_E``, and snoops to the line go on
being forwarded to the L2 as for every line of that set. Each corrected or
uncorrectable error is counted, and the first one since the log was cleared
is logged with bank, set and way. Counters 12 and 13 count the cycles in
which a filter access of either bank finds such an error in its set, so an
error counts again at every use until the next write to its word writes it
back (single-bit), or until the sweep rewrites it (two-bit).

Registers
---------

The registers are 32 bits wide at word addresses; ``haddr[1:0]`` and
``hsize`` are ignored, so every access reads or writes the whole word. An
address that holds no register reads as zero and ignores writes.
``ECC_CLEAR``, ``CNT_CLEAR`` and the unused bits of every register read as
zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44434F48
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - N, N/2, 8
     - [7:0] tracker entries, [15:8] blocked-snoop entries, [23:16] snoop queue depth
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] sweep done, [1] ECC log valid
   * - 0x00C
     - ``CTRL``
     - RW
     - 1
     - [0] event counters count
   * - 0x010
     - ``ECC_LOG``
     - RO
     - 0
     - [0] valid, [1] uncorrectable, [2] bank, [10:3] set, [13:11] way
   * - 0x014
     - ``ECC_CLEAR``
     - WO
     - -
     - writing 1 to [0] clears ``ECC_LOG``
   * - 0x018
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] armed, [1] two bits, [2] bank; the next write-back of a lookup,
       install or snoop to that bank flips bit 0 (and bit 1) of the way
       that it changes, which are tag bits 0 and 1, and [0] then clears. The
       sweep's writes never take it, so an injection armed during the sweep
       goes to the first write after it
   * - 0x01C
     - ``CNT_CLEAR``
     - WO
     - -
     - writing 1 to bit k clears event counter k
   * - 0x040 + 4k
     - ``CNT[k]``
     - RO
     - 0
     - event counter k, k = 0 to 15, 32 bits, wraps

.. list-table::
   :header-rows: 1

   * - k
     - counts
   * - 0
     - snoops received
   * - 1
     - snoops answered without a forward (from the filter, or in the final
       revision from a victim entry), so counter 1 plus counter 2 equals
       counter 0 once every snoop is answered
   * - 2
     - snoops forwarded to the L2
   * - 3
     - snoops that joined the blocked-snoop queue
   * - 4
     - L2 requests received
   * - 5
     - reads sent to the host
   * - 6
     - upgrades sent to the host
   * - 7
     - upgrades sent as ``RD_OWN``. Counters 5 and 6 count the messages on
       the link, so an upgrade sent as ``RD_OWN`` counts in 5 and 7, not in
       6
   * - 8
     - fills and grants delivered to the L2
   * - 9
     - writebacks sent
   * - 10
     - back-invalidates sent
   * - 11
     - set conflicts: reads and upgrades whose lookup takes a victim way,
       counted at F4 and not when the lookup is held
   * - 12
     - cycles in which a filter access finds a corrected ECC error
   * - 13
     - cycles in which a filter access finds an uncorrectable ECC error
   * - 14
     - cycles in which the filter held an access (a snoop, install, claim
       or request lookup) in F1 for its set
   * - 15
     - ``proto_error``: unexpected host messages

Every unexpected host message adds exactly one to counter 15, also when
such messages arrive in consecutive cycles.

Counter 10 counts every back-invalidate and counter 11 only those that a set
conflict sends. A read or upgrade whose set is full counts once in each when
it takes its victim (a lookup that waits for a victim's entry and looks up
again counts only then). A dirty ``EVICT`` always sends exactly one
back-invalidate of its own line, and that counts in counter 10 alone, also
when the line sits in a full set. So over any stretch of traffic, counter 11
equals counter 10 less the dirty ``EVICT``\ s taken.

Transfers are zero wait state but for the crossing into the main domain: a
read or write of any register takes the handshake through two-flop
synchronizers, so ``hreadyout`` is low for about five ``hclk`` cycles. A
master must not rely on the exact count.
A transfer answers with ``hresp`` = ERROR (two cycles, the first with
``hreadyout`` low) while the AHB side sees the main domain in reset, as
described below. An IDLE or BUSY transfer gets a zero-wait OKAY.

Resets
------

Both resets assert asynchronously and release through two-flop reset
synchronizers. ``scan_mode`` = 1 bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum low time
   * - ``rst_n``
     - tracker, blocked-snoop queue, snoop control, filter (then swept),
       link and fabric ports, registers and counters, and the main side of
       the AHB crossing
     - the AHB side's state
     - 4 ``hclk`` cycles (10 ns), and at least 12 ``clk`` cycles
   * - ``hresetn``
     - the AHB slave and the AHB side of the crossing
     - all main-domain state, traffic and register contents
     - 3 ``hclk`` cycles (7.5 ns)

``rst_n`` is also the reset of the link layer's credit state and of the L2
agent, which are reset together with the gateway; work in flight is dropped
on all three sides. From the clock edge at which ``rst_n`` is seen low, the
credit outputs, ``l2_rx_ready``, ``l2_tx_valid``, ``lnk_tx_hdr_valid`` and
``lnk_tx_data_valid`` are low (they clear asynchronously), so no port
accepts or offers a transfer in reset. After release, the gateway sweeps the
filter for 256 cycles and then raises ``l2_rx_ready``, returns the host
credits and pulses ``l2_req_credit`` N times. ``STATUS[0]`` then reads 1.

AHB error window: the AHB side holds a flag, main-in-reset, that it takes
from the main domain's synchronized reset through a two-flop synchronizer
on ``hclk``. The flag sets at the second ``hclk`` edge after ``rst_n``
asserts, so the third edge is the first that acts on it. It clears at the
second ``hclk`` edge after the main domain's reset synchronizer releases.
Either may come one ``hclk`` edge later when the reset changes close to an
edge. A transfer whose data phase meets the flag set ends with ERROR. A
transfer in the crossing ends OKAY, with its access done, if the AHB side
saw its acknowledge at an ``hclk`` edge before the first one that acts on
the flag; any other transfer in the crossing ends with ERROR, and its write
may or may not have been done. A transfer whose
data phase starts after the flag clears is done normally.
No transfer is accepted while the main domain is in reset, so every other
write that ends with ERROR is not done.

``hresetn`` alone ends any AHB transfer. A write that was already in the
crossing is done exactly as issued or not at all, because the crossing's
address and data registers have no reset and load only when the crossing is
idle. ``hreadyout`` is high from the moment ``hresetn`` falls until it
rises, because the pin sets it asynchronously, as the AMBA 3 AHB-Lite
Protocol Specification asks in its section on reset. The AHB side leaves
reset two ``hclk`` edges after ``hresetn`` rises. A transfer whose address
phase falls before then is taken, and its data phase is held with
``hreadyout`` low until the AHB side is out of reset. It is then done
normally, which includes the ERROR response while the main domain is in
reset. An IDLE transfer in that window still gets a zero-wait OKAY. For
example, with ``hresetn`` rising between two ``hclk`` edges and a read whose
address phase is sampled at the second edge after the rise, the read sees
the same wait states as any other read and returns the register's value.

``scan_mode`` and ``scan_en`` are 0 in functional operation, and
``scan_mode`` changes only while ``rst_n`` and ``hresetn`` are both low,
because the synchronizer bypass can glitch the internal resets as it
switches. If ``scan_mode`` is left at 1 outside test, with ``scan_en`` at 0,
the gateway works as in functional operation: traffic, registers and
counters behave as described above, and each reset clears and keeps what the
table says. The only change is that both resets skip their synchronizers.
Each still asserts at once, but releases at the first edge of its clock after
the pin rises, and that release is then not synchronized to the clock. The
AHB error window still covers the main domain's reset, because the
main-in-reset flag samples the reset through its own synchronizer.

Final revision
--------------

The final revision adds a victim buffer of 16 entries, so that a set
conflict no longer holds the L2 request that caused it while the victim is
back-invalidated. The pins, their timing, the message formats, the credits
and the resets are those of the base revision. What a model of the host, the
L2 or an AHB master sees differently is listed here, and everything else
above holds for both revisions.

Host link
~~~~~~~~~

A ``WB`` of a victim entry carries the tag 64 plus the entry's index (64 to
79), and the host returns that tag in its ``WB_ACK`` as for any writeback.
A ``WB_ACK`` with a tag from 64 to 79 whose victim entry has no ``WB`` on
the link is unexpected, as one with an unused write-back tag is.
The ``WB`` of a victim and the host request for the line that displaced it
go to the host in either order. The host rules above are unchanged: it may
still hold a ``WB_ACK`` until its own snoop to the line is answered, and
that snoop is answered without waiting for the ``WB_ACK``.

Back-invalidates at the L2 port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base revision, once the gateway has sent the ``BINV`` of a victim,
the L2 sees nothing more of the victim's line, nor of the line that
displaced it, until it has answered that ``BINV``. A ``BINV`` that a tracker
entry sends on the base path (see the last row of the table below) keeps
that promise in the final revision too. A victim entry's ``BINV`` overlaps
later traffic, and from the moment its victim is taken until the L2's
answer reaches the gateway, the L2 must accept exactly these orders:

#. Of the victim's own line, one forwarded ``SNP_INV`` or ``SNP_DATA`` can
   reach the L2 before or after the ``BINV``. If the snoop comes first, the
   L2 answers it as usual (with the line if dirty) and answers the ``BINV``
   as for its remaining copy, or with ``dirty`` = 0 if it has none. If the
   ``BINV`` comes first, the L2 answers it with the line if dirty, and then
   answers the snoop as for a line it does not hold (``dirty`` = 0,
   ``shared`` = 0). A forwarded snoop queued before the line became a victim
   reaches the L2 ahead of the ``BINV``. Nothing else of the victim's line
   reaches the L2 in this time: no fill, no grant and no second ``BINV``.
#. Of the line that displaced the victim, the fill or grant can reach the
   L2 before or after the ``BINV``. The two lines share a filter set, and
   the L2 then holds both for a while. After that fill or grant, every
   message of the displacing line can follow before the ``BINV`` or before
   the L2 has answered it: forwarded snoops, and a ``BINV`` of its own (as
   the victim of a later conflict, or for its dirty ``EVICT``).
#. Every other line, including the other lines of the victim's set, is not
   ordered against the victim's ``BINV`` at all: its fills, grants,
   forwarded snoops and ``BINV``\ s come in any order with it.
#. An ``UPGRADE`` of a line whose shared copy the L2 gave up to a ``BINV``
   is answered with ``FILL_E``, as after a snoop that took the copy.
#. Back-invalidates of up to 16 victims are outstanding at once besides
   those of tracker entries, and the L2 may answer them in any order. The
   tags remain snoop-response line indices, so back-invalidates and
   forwarded snoops together never exceed 64 outstanding.

The L2 still answers every ``BINV`` and forwarded snoop without waiting for
its own requests. An L2 request for a victim's line waits in the gateway, as
below, so the L2 never receives a fill of a line before its answer to that
line's ``BINV`` has reached the gateway.

Meeting on one line
~~~~~~~~~~~~~~~~~~~

These rows replace the base revision's rows on victims, and the other rows
stand. A victim is a line taken from the filter into a victim entry, and the
entry frees at a clean ``BINV_ACK`` or at the host's ``WB_ACK`` for a dirty
victim.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - snoop to a victim before the L2 has answered its ``BINV``
     - the snoop is forwarded to the L2, in either order with the ``BINV``;
       the answer to the host follows the L2's answer, and leaves only
       after a clean ``BINV_ACK`` or after the victim's ``WB`` is on the link
   * - snoop to a dirty victim whose ``WB`` is not yet on the link
     - ``RSP_I`` after the ``WB`` is on the link
   * - snoop to a victim whose ``WB`` is on the link
     - ``RSP_I`` at once; it never waits for ``WB_ACK``
   * - snoop to a victim's line that is also the line of a tracker entry
       already sent or completing
     - the snoop waits for that entry as in the base, and on replay is
       handled by the rows above
   * - L2 request (read, upgrade or ``EVICT``) to a victim's line
     - waits until the victim entry frees, and then looks up the filter as
       a new request does; an ``UPGRADE`` whose copy was taken is sent as
       ``RD_OWN`` and answered ``FILL_E``. If an older request to the line
       is still live, the new one first waits for it to retire (the base
       row on two requests to one line) and is then handled as here.
   * - L2 request to another line in a victim's set
     - not held by the victim
   * - the request that displaced a victim, and that victim's ``BINV`` or
       ``WB``
     - free order, at the L2 port and on the link
   * - set conflict while the victim buffer is not ready
     - as in the base revision: the request waits while its victim is
       back-invalidated, and requests in the victim's bank and set wait
       until the host's ``WB_ACK``

The buffer is not ready for a lookup when, at the start of the cycle in
which the lookup is in F3, no victim entry is free, or exactly one is free
while the lookup one stage ahead of it might take it, or ``VICTIM_CTRL[0]``
= 0. A checker that does not model the pipeline must accept either path for
a set conflict while 15 or more entries are busy, and only the base path
while ``VICTIM_CTRL[0]`` = 0 or all 16 are busy.

Registers
~~~~~~~~~

``PARAMS[31:24]`` reads 16 in the final revision (0 in the base). Two
registers and four event counters are added, in the space that the base
leaves empty.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x020
     - ``VICTIM_STATUS``
     - RO
     - 0
     - [4:0] victim entries busy now, [12:8] most entries busy at once since
       reset or the last clear, never less than [4:0] in the same read; a
       clear loads the busy count of the cycle it is written in, and the
       field then follows the count upward
   * - 0x024
     - ``VICTIM_CTRL``
     - RW
     - 1
     - [0] enable: with 0 no new victim is taken and every set conflict
       behaves as in the base revision, while busy entries complete; [1]
       write 1 to clear ``VICTIM_STATUS[12:8]``, reads 0
   * - 0x040 + 4k
     - ``CNT[k]``
     - RO
     - 0
     - event counter k, now k = 0 to 19; ``CNT_CLEAR`` bits 16 to 19 clear
       the new ones

.. list-table::
   :header-rows: 1

   * - k
     - counts
   * - 16
     - victims taken into the victim buffer
   * - 17
     - snoops whose outcome came from a busy victim entry, once for each
       pass through the filter pipeline (a replay that meets one again
       counts again); a snoop that joins a tracker entry's list, or whose
       victim freed before its decision, does not count
   * - 18
     - cycles in which an L2 request begins to wait on a victim entry
       after its lookup, which is at most one a cycle; a request that
       meets a victim again after it wakes counts again
   * - 19
     - cycles with all 16 victim entries busy

Counter 11 counts the lookups that take a victim way by either path and are
not held, so counter 11 less counter 16 is the number that took the base
path. Counters 9 and 10 include the victims' writebacks and
back-invalidates, and a writeback counts when it is on the link.

Resets
~~~~~~

``rst_n`` also clears the victim buffer and the held answers in snoop
control, and ``hresetn`` keeps them. A dirty victim whose ``WB`` has not
left is lost at ``rst_n``, as is a base-path writeback's line, together with
the work that the link layer and the L2 agent drop at the same reset.
