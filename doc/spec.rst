DCOH specification
==================

Unit interfaces
---------------

The top level ``dcoh`` joins the edge units (link and fabric ports, line
buffers, registers) to the core units (tracker, blocked-snoop queue, snoop
control, filter). The nets between them are declared in ``rtl/dcoh.sv``.
Every strobe below is high for one cycle per event, and every valid/ready
pair moves one item at a clock edge where both are high. Messages use the
encodings of ``dcoh_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - nets
     - from, to
     - meaning
   * - ``snp_*``
     - link_rx, snoop_ctrl
     - valid/ready: the oldest snoop, from the snoop queue or straight from
       the ingress register when the queue is empty. ``snp_ready`` is high
       when snoop control admits it into S1 with its reservations. link_rx
       returns an ``SNP`` credit for every snoop taken.
   * - ``snp_arrived``
     - link_rx, snoop_ctrl
     - strobe: a snoop was loaded into the ingress register (S0). Snoop
       control counts these for the arrival stamp of ordering rule 2.
   * - ``hrsp_*``
     - link_rx, tracker
     - strobe: a host answer (``GO_E``, ``WB_ACK``, ``DATA_S``, ``DATA_E``)
       for entry ``hrsp_entry``. For data, the line is written into fill
       buffer line ``hrsp_entry`` at the same edge and can be read from the
       next cycle on.
   * - ``treq_*``
     - tracker, link_tx
     - valid/ready: a request (``RD_SHARED``, ``RD_OWN``, ``UPGRADE``) or a
       writeback (``WB``, data in snoop-response line ``treq_line``) for
       the host. link_tx sends them in the order taken. An entry counts as
       sent from the edge at which it is taken.
   * - ``wb_sent_*``
     - link_tx, tracker
     - strobe: the ``WB`` of entry ``wb_sent_entry`` is on the link this
       cycle.
   * - ``srsp_*``
     - snoop_ctrl, link_tx
     - strobe: a snoop answer (``RSP_I``, ``RSP_S``, ``RSP_I_DATA``,
       ``RSP_S_DATA``) with the host's snoop id and address, and for data
       the snoop-response line. link_tx never refuses one: snoop control
       holds one of the ``EGRESS_RSP_SLOTS`` answer slots for each.
   * - ``rsp_slot_free``
     - link_tx, snoop_ctrl
     - strobe: an answer left link_tx's answer queue, so one slot is free.
   * - ``tx_line_free*``
     - link_tx, rsp_buf
     - strobe: a data message (snoop answer or writeback) has read its
       snoop-response line, which goes back to the free list.
   * - ``lreq_*``
     - l2_rx, tracker
     - strobe from the fabric input register (R0): an L2 request
       (``RD_SHARED``, ``RD_OWN``, ``UPGRADE``, ``EVICT`` with
       ``lreq_dirty``). It is never refused; credits pace them.
   * - ``fsnp_rsp_*``
     - l2_rx, snoop_ctrl
     - strobe: the L2 answered the forwarded snoop whose tag is
       ``fsnp_rsp_line``. A dirty line is written into that snoop-response
       line at the same edge.
   * - ``binv_ack_*``
     - l2_rx, tracker
     - strobe: the L2 answered the back-invalidate whose tag is
       ``binv_ack_line``. A dirty line is written into that line at the
       same edge.
   * - ``fill_*``
     - tracker, l2_tx
     - valid/ready: a fill (``FILL_S``, ``FILL_E``, data from fill buffer
       line ``fill_entry``) or a grant (``GRANT_E``) with the L2 request id.
       Taken means accepted by the fabric egress (ordering rule 5).
   * - ``binv_*``
     - tracker, l2_tx
     - valid/ready: a back-invalidate of ``binv_addr``, tagged with its
       reserved snoop-response line ``binv_line``.
   * - ``fsnp_*``
     - snoop_ctrl, l2_tx
     - valid/ready: a forwarded snoop (``SNP_INV``, ``SNP_DATA``), tagged
       with its snoop-response line. Snoop control queues them, so F4 never
       waits for the fabric.
   * - ``credit_return``
     - tracker, l2_tx
     - strobe: an entry retired. l2_tx pulses ``l2_req_credit`` once for
       each, and N times after the sweep, one pulse per cycle.
   * - ``snp_line_*``, ``trk_line_*``
     - snoop_ctrl and tracker, rsp_buf
     - line allocation: ``*_req`` asks, ``*_gnt`` in the same cycle grants
       line ``*_line``. ``rsp_lines_free`` counts free lines.
   * - ``snp_line_free*``, ``trk_line_free*``
     - snoop_ctrl and tracker, rsp_buf
     - strobe: the line goes back to the free list (a reservation not used,
       a forwarded snoop answered without data, a clean back-invalidate).
   * - ``fill_buf_*``, ``rsp_buf_*``
     - ports, line buffers
     - write port and read port of each line buffer. A read issued at one
       edge returns its line after the next edge. A read of a line in the
       cycle it is written returns the old line.
   * - ``core_events``, ``edge_events``
     - units, csr
     - one strobe per event counter (``EV_*`` in ``dcoh_pkg``).
   * - ``ecc_log_*``
     - filter, csr
     - strobe with the bank, set and way of a corrected or uncorrectable
       error. The register keeps the first since it was cleared.
   * - ``ecc_inject_*``
     - csr, filter
     - level: an injection is armed; ``ecc_inject_done`` is a strobe from
       the filter when it has applied it.
   * - ``sweep_done``
     - filter, all
     - level: the filter sweep after reset has finished.
