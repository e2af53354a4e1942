// ==========================================================================
// swc_sched_bank.sv
// Read requests and read data store of one bank
// ==========================================================================

module swc_sched_bank #(
  parameter int NT          = 4,
  parameter int RDREQ_P     = 12,
  parameter int RDDATA_P    = 129,
  parameter int RDREQ_DEPTH = 12,
  parameter int SLOTS       = 12
) (
  input  logic                clk,
  input  logic                rst_n,

  output logic [RDREQ_P+1:0]  rdreq_o,
  input  logic [1:0]          rdreq_cr_i,
  input  logic [RDDATA_P+1:0] rddata_i,
  output logic [1:0]          rddata_cr_o,

  // Read requests of the ports, each given a slot of the store. A grant
  // and its slot are reported in the cycle after the request was sent.
  input  logic [NT-1:0]       issue_request,
  input  logic [RDREQ_P-1:0]  issue_word [NT],
  output logic [NT-1:0]       issue_grant,
  output logic [SLOTS-1:0]    issue_slot,

  // Words taken by the ports. A grant is reported in the cycle after the
  // request, and the word delivered in the cycle after that.
  output logic [SLOTS-1:0]    arrived,
  input  logic [NT-1:0]       read_request,
  input  logic [SLOTS-1:0]    read_slot [NT],
  output logic [NT-1:0]       read_grant,
  output logic [NT-1:0]       deliver,
  output logic [RDDATA_P-1:0] deliver_data
);

  if (SLOTS <= NT) begin : g_check
    $error("swc_sched_bank: the store needs more slots than ports");
  end

  // ========================================================================
  // Slots
  // ========================================================================

  // Every read is given its slot of the receive store when it is issued,
  // so a word never waits behind the word of another port, and a port
  // that stops taking words holds only the slots of its own reads. The
  // store has the receiver depth, and a slot is released, with a credit to
  // the bank, when its word is read out. Slot t is kept for port t and the
  // others are shared. A port takes a shared slot while one is free and
  // its own slot otherwise, so every port always gets a slot in time, and
  // no port can be shut out by ports that have stopped.
  localparam logic [SLOTS-1:0] SHARED = ~SLOTS'((1 << NT) - 1);

  logic [SLOTS-1:0] free_q;
  logic [SLOTS-1:0] arrived_q;
  logic [SLOTS-1:0] spare_q;
  logic             spare_valid_q;
  logic [SLOTS-1:0] available;
  logic [SLOTS-1:0] free_next;
  logic [NT-1:0]    own_ready_q;
  logic [NT-1:0]    pick_q;
  logic             issue_go;
  logic             granted_q;
  logic [NT-1:0]    issuing;
  logic             take_valid_q;
  logic [NT-1:0]    take_port_q;
  logic [SLOTS-1:0] take_slot;
  logic [SLOTS-1:0] take_slot_q;

  // The next shared slot to give out is chosen a cycle ahead. A slot given
  // out is cleared from free_q a cycle later, from the registered grant,
  // so the choices of those two cycles leave it aside. own_ready_q marks
  // the own slots that were free in the cycle before, leaving out that of
  // the port picked then, which may have been given out. That port is
  // never picked twice in a row.
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    lowest = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) lowest = SLOTS'(1) << i;
    end
  endfunction

  assign available = free_q & ~(granted_q ? issue_slot : '0);
  assign free_next = available | take_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q        <= '1;
      spare_q       <= '0;
      spare_valid_q <= 1'b0;
      own_ready_q   <= '1;
    end else begin
      free_q      <= free_next;
      own_ready_q <= available[NT-1:0] & ~pick_q;
      if (issue_go || !spare_valid_q) begin
        spare_q       <= lowest(available & SHARED & ~spare_q);
        spare_valid_q <= |(available & SHARED & ~spare_q);
      end
    end
  end

  // ========================================================================
  // Requests
  // ========================================================================

  logic               rdreq_ready;
  logic [RDREQ_P-1:0] issue_data;

  // The port to serve is picked a cycle ahead, round robin among the
  // ports that ask, so that the request of a cycle goes out from a
  // registered choice. The port picked now is left out of the next pick,
  // because if served it shows its next word only in the cycle after
  // next, and so is a port that has no slot to take now.
  logic [NT-1:0] pick_next;
  logic [NT-1:0] above_q;
  logic [NT-1:0] candidates;

  assign issue_go   = |(pick_q & issue_request) && rdreq_ready && (spare_valid_q || |(pick_q & own_ready_q));
  assign issuing    = issue_go ? pick_q : '0;
  assign candidates = issue_request & ~pick_q & (spare_valid_q ? '1 : own_ready_q);

  always_comb begin
    logic [NT-1:0] masked;
    masked    = candidates & above_q;
    pick_next = '0;
    for (int t = NT - 1; t >= 0; t--) begin
      if (masked[t] || (!(|masked) && candidates[t])) pick_next = NT'(1) << t;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q  <= '0;
      above_q <= '0;
    end else begin
      pick_q <= pick_next;
      if (issue_go) begin
        for (int t = 0; t < NT; t++) above_q[t] <= |(pick_q & NT'((1 << t) - 1));
      end
    end
  end

  always_comb begin
    issue_data = '0;
    for (int t = 0; t < NT; t++) begin
      if (pick_q[t]) issue_data |= issue_word[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_grant <= '0;
      granted_q   <= 1'b0;
    end else begin
      issue_grant <= issuing;
      granted_q   <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= spare_valid_q ? spare_q : SLOTS'(pick_q);
  end

  /* verilator lint_off PINCONNECTEMPTY */
  swc_link_tx #(
    .WIDTH (RDREQ_P),
    .DEPTH (RDREQ_DEPTH)
  ) u_rdreq_tx (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (issue_go),
    .in_ready (rdreq_ready),
    .in_data  (issue_data),
    .link_o   (rdreq_o),
    .cr_i     (rdreq_cr_i),
    .link_up  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Slot of each read in flight, in request order, written a cycle after
  // the request from the registered grant. The oldest is held in a
  // register, so that the store's write enables and the arrival flags
  // start from flops.
  logic             order_empty;
  logic [SLOTS-1:0] order_slot;
  logic             order_list_empty;
  logic             order_list_pop;
  logic [SLOTS-1:0] order_list_slot;
  logic             accept;

  /* verilator lint_off PINCONNECTEMPTY */
  swc_fifo #(
    .WIDTH (SLOTS),
    .DEPTH (SLOTS)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (granted_q),
    .write_data (issue_slot),
    .full       (),
    .read       (order_list_pop),
    .read_data  (order_list_slot),
    .empty      (order_list_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign order_list_pop = !order_list_empty && (order_empty || accept);

  always_ff @(posedge clk) begin
    if (!rst_n)              order_empty <= 1'b1;
    else if (order_list_pop) order_empty <= 1'b0;
    else if (accept)         order_empty <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (order_list_pop) order_slot <= order_list_slot;
  end

  // ========================================================================
  // Read data
  // ========================================================================

  logic [RDDATA_P-1:0] word;
  logic [RDDATA_P-1:0] store [SLOTS];

  /* verilator lint_off PINCONNECTEMPTY */
  swc_link_rx_core #(
    .WIDTH (RDDATA_P)
  ) u_rddata_rx (
    .clk     (clk),
    .rst_n   (rst_n),
    .link_i  (rddata_i),
    .cr_o    (rddata_cr_o),
    .accept  (accept),
    .word    (word),
    .freed   (take_valid_q),
    .drained (&free_q && !granted_q),
    .link_up (),
    .restart ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The slot of the next word to arrive takes the input register in every
  // cycle, so that its enable comes from registers alone. Its content
  // counts once the word has arrived.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (order_slot[i] && !order_empty) store[i] <= word;
    end
  end

  // Words taken by the ports, one a cycle
  // A word is granted in one cycle, read out of its slot in the next, and
  // handed to its port from a register in the third. The slot may be given
  // out again from the cycle after its grant, because no word for it can
  // arrive before it is read out, and its credit goes back to the bank as
  // it is read out.
  logic [NT-1:0]       take_pick;
  logic [RDDATA_P-1:0] out_next;
  logic [RDDATA_P-1:0] out_q;

  logic [NT-1:0] take_above_q;
  logic [NT-1:0] take_requests;

  // Round robin between the ports whose next word has arrived
  assign take_requests = read_request & ~take_port_q;

  always_comb begin
    logic [NT-1:0] masked;
    masked    = take_requests & take_above_q;
    take_pick = '0;
    for (int t = NT - 1; t >= 0; t--) begin
      if (masked[t] || (!(|masked) && take_requests[t])) take_pick = NT'(1) << t;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_above_q <= '0;
    end else if (|take_pick) begin
      for (int t = 0; t < NT; t++) take_above_q[t] <= |(take_pick & NT'((1 << t) - 1));
    end
  end

  // The ports learn of a grant in the next cycle, and a port whose grant
  // is on its way is not served again
  assign read_grant = take_port_q;

  always_comb begin
    take_slot = '0;
    for (int t = 0; t < NT; t++) begin
      if (take_pick[t]) take_slot |= read_slot[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid_q <= 1'b0;
      take_port_q  <= '0;
      arrived_q    <= '0;
      deliver      <= '0;
    end else begin
      take_valid_q <= |take_pick;
      take_port_q  <= take_pick;
      arrived_q    <= (arrived_q & ~(take_valid_q ? take_slot_q : '0))
                      | (accept ? order_slot : '0);
      deliver      <= take_port_q;
    end
  end

  always_ff @(posedge clk) begin
    take_slot_q <= take_slot;
  end

  always_comb begin
    out_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (take_slot_q[i]) out_next |= store[i];
    end
  end

  always_ff @(posedge clk) begin
    out_q <= out_next;
  end

  // A word is reported to its port in the cycle it is written
  assign arrived      = arrived_q | (accept ? order_slot : '0);
  assign deliver_data = out_q;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && accept && order_empty) $error("%m: read data without a request");
    if (rst_n && granted_q && !(|(issue_slot & free_q))) $error("%m: slot given out while in use");
  end
`endif

endmodule
