// ==========================================================================
// swc_sched_queue.sv
// Linked-list egress queues and their arbiters
// ==========================================================================

module swc_sched_queue #(
  parameter int NT         = 4,
  parameter int NPRIO      = 2,
  parameter int NP         = 4,
  parameter int NB         = 4,
  parameter int HANDLE_W   = 7,
  parameter int INFO_W     = 8,
  parameter int LANES      = 2,
  parameter int DEPTH      = 2048,
  parameter bit ECC        = 1'b1,
  localparam int NQ     = NT * NPRIO * NP,
  localparam int TW     = (NT > 1) ? $clog2(NT) : 1,
  localparam int BW     = (NB > 1) ? $clog2(NB) : 1,
  localparam int NODE_W = BW + HANDLE_W
) (
  input  logic              clk,
  input  logic              rst_n,

  // One-hot queue of the pair offered, zero while none is
  output logic              enqueue_ready,
  input  logic [NQ-1:0]     enqueue_queue,
  input  logic [NODE_W-1:0] enqueue_node,
  input  logic [INFO_W-1:0] enqueue_info,

  input  logic [NT-1:0]     want,

  output logic              dequeue_valid,
  output logic [TW-1:0]     dequeue_port,
  output logic [NODE_W-1:0] dequeue_node,
  output logic [INFO_W-1:0] dequeue_info
);

  localparam int WW       = LANES * 32;
  localparam int NEXT_LSB = (LANES > 1) ? 32 : INFO_W;
  localparam int AW       = $clog2(DEPTH);

  if (NEXT_LSB + NODE_W > WW || INFO_W > 32 || NODE_W > AW || NT < 2) begin : g_check
    $error("swc_sched_queue: link word does not fit the SRAM, or fewer than two ports");
  end

  function automatic int queue_index(input int t, input int c, input int p);
    return (t * NPRIO + c) * NP + p;
  endfunction

  // ========================================================================
  // State
  // ========================================================================

  // Queues
  // The link word of a node holds the next node of its queue and that
  // node's descriptor, so an enqueue is one write and a dequeue one read.
  // single_q marks a queue whose head is its tail.
  logic [NQ-1:0]     filled_q;
  logic [NQ-1:0]     busy_q;
  logic [NQ-1:0]     single_q;
  logic [NODE_W-1:0] head_q      [NQ];
  logic [NODE_W-1:0] tail_q      [NQ];
  logic [INFO_W-1:0] head_info_q [NQ];

  // Port slots
  // slot_q is the port offered a packet in this cycle. The two look
  // stages work for the ports that follow it.
  logic [NT-1:0]      slot_q;
  logic [TW-1:0]      slot_index_q;
  logic [NT-1:0]      look1_port;
  logic [NT-1:0]      look2_port;
  logic [TW-1:0]      look2_index;

  assign look2_port  = (slot_q << 1) | NT'(slot_q[NT-1]);
  assign look1_port  = (look2_port << 1) | NT'(look2_port[NT-1]);
  assign look2_index = (slot_index_q == TW'(NT - 1)) ? '0 : slot_index_q + 1'b1;

  // Execute and output stages
  logic               exec_valid_q;
  logic [NT-1:0]      exec_port_q;
  logic [TW-1:0]      exec_port_index_q;
  logic [NQ-1:0]      exec_queue_q;
  logic               exec_single_q;
  logic [NQ-1:0]      enqueue_hit;
  logic [NQ-1:0]      dequeue_hit;
  logic [NQ-1:0]      emptied;
  logic [NQ-1:0]      filled_next;
  logic [NQ-1:0]      enqueue_ok_q;
  logic               dequeue_single;
  logic [NT-1:0]      out_port_q;

  // ========================================================================
  // First look
  // ========================================================================

  logic [NP-1:0] look1_filled_q [NPRIO];
  logic [NP-1:0] look1_idle_q   [NPRIO];
  logic [NP-1:0] look1_above_q  [NPRIO];
  logic [NP-1:0] above_q        [NT][NPRIO];

  for (genvar c = 0; c < NPRIO; c++) begin : g_look1_class
    for (genvar p = 0; p < NP; p++) begin : g_look1_source
      logic [NT-1:0] filled;
      logic [NT-1:0] idle;

      for (genvar t = 0; t < NT; t++) begin : g_port
        assign filled[t] = filled_q[queue_index(t, c, p)];
        assign idle[t]   = !busy_q[queue_index(t, c, p)] && !exec_queue_q[queue_index(t, c, p)];
      end

      always_ff @(posedge clk) begin
        look1_filled_q[c][p] <= |(look1_port & filled);
        look1_idle_q[c][p]   <= |(look1_port & idle);
      end
    end
  end

  // The round-robin pointers of the port are read in the first look. A
  // pointer moves a cycle after its port's offer was taken, and the port
  // is masked from offers until then, so no offer uses a stale pointer.
  logic [NP-1:0] look1_above [NPRIO];

  always_comb begin
    for (int c = 0; c < NPRIO; c++) begin
      look1_above[c] = '0;
      for (int t = 0; t < NT; t++) begin
        if (look1_port[t]) look1_above[c] |= above_q[t][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NPRIO; c++) look1_above_q[c] <= look1_above[c];
  end

  // ========================================================================
  // Second look
  // ========================================================================

  // The port takes a packet of the highest class that holds one for it,
  // and within that class the next idle queue in round-robin order. A busy
  // queue of that class is waited for.
  logic [NPRIO-1:0] look2_class;
  logic [NP-1:0]    look2_ready;
  logic [NP-1:0]    look2_above;
  logic [NP-1:0]    pick;

  always_comb begin
    logic found;
    found       = 1'b0;
    look2_class = '0;
    for (int c = NPRIO - 1; c >= 0; c--) begin
      if (!found && |look1_filled_q[c]) begin
        found          = 1'b1;
        look2_class[c] = 1'b1;
      end
    end

    look2_ready = '0;
    look2_above = '0;
    for (int c = 0; c < NPRIO; c++) begin
      if (look2_class[c]) begin
        look2_ready |= look1_filled_q[c] & look1_idle_q[c];
        look2_above |= look1_above_q[c];
      end
    end
  end

  always_comb begin
    logic [NP-1:0] masked;
    masked = look2_ready & look2_above;
    pick   = '0;
    for (int p = NP - 1; p >= 0; p--) begin
      if (masked[p] || (!(|masked) && look2_ready[p])) pick = NP'(1) << p;
    end
  end

  // Offer
  logic             offer_valid_q;
  logic [NQ-1:0]    offer_queue_q;
  logic [NPRIO-1:0] offer_class_q;
  logic [NP-1:0]    offer_pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) offer_valid_q <= 1'b0;
    else        offer_valid_q <= |look2_ready;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++)
      for (int c = 0; c < NPRIO; c++)
        for (int p = 0; p < NP; p++)
          offer_queue_q[queue_index(t, c, p)] <= look2_port[t] && look2_class[c] && pick[p];
    offer_class_q <= look2_class;
    offer_pick_q  <= pick;
  end

  // ========================================================================
  // Offer
  // ========================================================================

  // The looks saw the state of one and two cycles ago. A queue of the port
  // can change since then only through the port's own dequeue, and a port
  // is masked from its dequeue until its packet register has taken the
  // result.
  logic select;
  logic load;
  logic do_dequeue;

  assign select = offer_valid_q && |(slot_q & want & ~exec_port_q & ~out_port_q);
  assign load   = !exec_valid_q || do_dequeue;

  // Round-robin pointers, moved from the execute stage
  logic             above_update_q;
  logic [NPRIO-1:0] above_class_q;
  logic [NP-1:0]    above_pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) above_update_q <= 1'b0;
    else        above_update_q <= select && load;
    above_class_q <= offer_class_q;
    above_pick_q  <= offer_pick_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < NT; t++)
        for (int c = 0; c < NPRIO; c++) above_q[t][c] <= '0;
    end else if (above_update_q) begin
      for (int t = 0; t < NT; t++)
        for (int c = 0; c < NPRIO; c++)
          if (exec_port_q[t] && above_class_q[c])
            for (int p = 0; p < NP; p++) above_q[t][c][p] <= |(above_pick_q & NP'((1 << p) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q       <= NT'(1);
      slot_index_q <= '0;
      exec_valid_q <= 1'b0;
      exec_port_q  <= '0;
      exec_queue_q <= '0;
    end else begin
      slot_q       <= look2_port;
      slot_index_q <= look2_index;
      if (load) begin
        exec_valid_q  <= select;
        exec_port_q   <= select ? slot_q : '0;
        exec_queue_q  <= select ? offer_queue_q : '0;
        exec_single_q <= |(offer_queue_q & single_q & ~enqueue_hit);
      end else begin
        exec_single_q <= dequeue_single;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) exec_port_index_q <= slot_index_q;
  end

  // ========================================================================
  // Execute
  // ========================================================================

  // The node memory serves dequeues in even cycles and enqueues in odd
  // ones, so that the dequeue never waits for the enqueue. A dequeue that
  // reads waits for an even cycle, and an enqueue that writes for an odd
  // one. In an odd cycle an enqueue into the queue that a dequeue empties
  // becomes its only node. It still writes the link word of the old tail,
  // which is harmless: that node is read again only after it has been
  // enqueued anew and its link word rewritten.
  logic          enqueue_filled;
  logic          dequeue_reads;
  logic          do_enqueue;
  logic          even_q;

  assign enqueue_filled = |(filled_q & enqueue_queue);
  assign dequeue_single = |(single_q & exec_queue_q);
  assign dequeue_reads  = !dequeue_single;

  assign do_dequeue    = exec_valid_q && (even_q || exec_single_q);
  assign do_enqueue    = |(enqueue_queue & enqueue_ok_q);
  assign enqueue_ready = do_enqueue;

  always_ff @(posedge clk) begin
    if (!rst_n) even_q <= 1'b1;
    else        even_q <= !even_q;
  end

  // Head and tail of the queues in the execute stage
  logic [NODE_W-1:0] exec_head;
  logic [INFO_W-1:0] exec_info;
  logic [NODE_W-1:0] enqueue_tail;

  always_comb begin
    exec_head    = '0;
    exec_info    = '0;
    enqueue_tail = '0;
    for (int q = 0; q < NQ; q++) begin
      if (exec_queue_q[q]) begin
        exec_head |= head_q[q];
        exec_info |= head_info_q[q];
      end
      if (enqueue_queue[q]) enqueue_tail |= tail_q[q];
    end
  end

  // Node memory
  logic             memory_request;
  logic             memory_write;
  logic [AW-1:0]    memory_address;
  logic [WW-1:0]    memory_write_data;
  logic             memory_read_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WW-1:0]    memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             memory_early_valid;
  logic [NQ-1:0]    memory_early_queue;
  logic [LANES-1:0] memory_uncorrectable;

  localparam int CW = ECC ? 39 : 32;

  logic [LANES*CW-1:0] memory_write_code;

  always_comb begin
    memory_write_data = '0;
    memory_write_data[INFO_W-1:0] = enqueue_info;
    memory_write_data[NEXT_LSB +: NODE_W] = enqueue_node;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
    if (ECC) begin : g_ecc
      swc_secded_enc u_enc (
        .data (memory_write_data[lane*32 +: 32]),
        .code (memory_write_code[lane*CW +: CW])
      );
    end else begin : g_plain
      assign memory_write_code[lane*CW +: CW] = memory_write_data[lane*32 +: 32];
    end
  end

  assign memory_request = even_q ? do_dequeue && dequeue_reads : do_enqueue && enqueue_filled;
  assign memory_write   = !even_q;
  assign memory_address = even_q ? AW'(exec_head) : AW'(enqueue_tail);

  swc_bank_sram #(
    .LANES (LANES),
    .DEPTH (DEPTH),
    .ECC   (ECC),
    .TAG_W (NQ)
  ) u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (memory_request),
    .write         (memory_write),
    .address       (memory_address),
    .write_code    (memory_write_code),
    .request_tag   (exec_queue_q),
    .read_valid    (memory_read_valid),
    .read_data     (memory_read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_tag      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .uncorrectable (memory_uncorrectable),
    .early_valid   (memory_early_valid),
    .early_tag     (memory_early_queue)
  );

  // New heads
  // The read result is registered with the tail of its queue before it
  // updates the queue, because the tail lookup and the compare do not fit
  // the cycle in which the result arrives. The queue of the result, one-hot
  // through the memory pipeline, is known a cycle before it.
  logic [NQ-1:0]     arriving_q;
  logic [NQ-1:0]     refill_q;
  logic              refill_bad_q;
  logic [NODE_W-1:0] refill_head_q;
  logic [INFO_W-1:0] refill_info_q;
  logic              refill_single_q;
  logic [NQ-1:0]     early_queue;
  logic [NODE_W-1:0] arriving_tail;
  logic [NODE_W-1:0] arriving_tail_q;
  logic              arriving_grown_q;

  assign early_queue = memory_early_valid ? memory_early_queue : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving_q <= '0;
      refill_q   <= '0;
    end else begin
      arriving_q <= early_queue;
      refill_q   <= memory_read_valid ? arriving_q : '0;
    end
  end

  always_comb begin
    arriving_tail = '0;
    for (int q = 0; q < NQ; q++) begin
      if (early_queue[q]) arriving_tail |= tail_q[q];
    end
  end

  // The tail of the arriving queue is taken a cycle ahead, and
  // arriving_grown_q marks an enqueue in that cycle. A queue that takes
  // an enqueue before its result arrives holds more than its new head.
  always_ff @(posedge clk) begin
    arriving_tail_q  <= arriving_tail;
    arriving_grown_q <= |(enqueue_hit & early_queue);
  end

  always_ff @(posedge clk) begin
    refill_bad_q    <= |memory_uncorrectable;
    refill_head_q   <= memory_read_data[NEXT_LSB +: NODE_W];
    refill_info_q   <= memory_read_data[INFO_W-1:0];
    refill_single_q <= memory_read_data[NEXT_LSB +: NODE_W] == arriving_tail_q &&
                       !arriving_grown_q && !(|(enqueue_hit & arriving_q));
  end

  // Queue update
  // Each queue decides from its own flags whether the operation that
  // names it goes ahead, which keeps the wide updates off the reduced
  // decisions. enqueue_ok_q allows an enqueue in the cycle: any in an odd
  // cycle, one into an empty queue in an even cycle.
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      dequeue_hit[q] = exec_queue_q[q] && (even_q || single_q[q]);
      enqueue_hit[q] = enqueue_queue[q] && enqueue_ok_q[q];
      // An enqueue in an even cycle finds the queue empty, so the dequeue
      // of its single node matters only in an odd one
      emptied[q]     = !filled_q[q] || (exec_queue_q[q] && single_q[q]);

      filled_next[q] = filled_q[q];
      if (dequeue_hit[q] && single_q[q]) filled_next[q] = 1'b0;
      if (enqueue_hit[q])                filled_next[q] = 1'b1;
      // An uncorrectable link word empties its queue, and the packets
      // behind the dequeued one are lost
      if (refill_q[q] && refill_bad_q)   filled_next[q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q     <= '0;
      busy_q       <= '0;
      single_q     <= '0;
      enqueue_ok_q <= '1;
    end else begin
      filled_q     <= filled_next;
      enqueue_ok_q <= even_q ? '1 : ~filled_next;
      for (int q = 0; q < NQ; q++) begin
        if (refill_q[q]) begin
          busy_q[q]   <= 1'b0;
          single_q[q] <= refill_single_q;
        end
        if (dequeue_hit[q] && !single_q[q]) busy_q[q] <= 1'b1;
        if (enqueue_hit[q]) single_q[q] <= emptied[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NQ; q++) begin
      if (enqueue_hit[q]) begin
        tail_q[q] <= enqueue_node;
        if (emptied[q]) begin
          head_q[q]      <= enqueue_node;
          head_info_q[q] <= enqueue_info;
        end
      end
      if (refill_q[q]) begin
        head_q[q]      <= refill_head_q;
        head_info_q[q] <= refill_info_q;
      end
    end
  end

  // Dequeue result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_valid <= 1'b0;
      out_port_q    <= '0;
    end else begin
      dequeue_valid <= do_dequeue;
      out_port_q    <= do_dequeue ? exec_port_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_dequeue) begin
      dequeue_port <= exec_port_index_q;
      dequeue_node <= exec_head;
      dequeue_info <= exec_info;
    end
  end

endmodule
