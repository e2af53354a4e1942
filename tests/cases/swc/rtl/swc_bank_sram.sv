// ==========================================================================
// swc_bank_sram.sv
// SRAM lanes with registered pins and SECDED
// ==========================================================================

module swc_bank_sram #(
  parameter int LANES = 4,
  parameter int DEPTH = 2048,
  parameter bit ECC   = 1'b1,
  parameter int TAG_W = 1,
  localparam int AW = $clog2(DEPTH),
  localparam int WW = LANES * 32,
  localparam int CW = ECC ? 39 : 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // The write data come encoded, lane by lane, so that the encoder can
  // sit where the caller has time for it
  input  logic             request,
  input  logic             write,
  input  logic [AW-1:0]    address,
  input  logic [LANES*CW-1:0] write_code,
  input  logic [TAG_W-1:0] request_tag,

  output logic             read_valid,
  output logic [WW-1:0]    read_data,
  output logic [TAG_W-1:0] read_tag,
  output logic [LANES-1:0] uncorrectable,

  // The tag of the read that completes in the next cycle
  output logic             early_valid,
  output logic [TAG_W-1:0] early_tag
);

  // Macro pin registers
  logic                enable_q;
  logic                write_q;
  logic [AW-1:0]       address_q;
  logic [LANES*CW-1:0] code_q;
  logic [LANES*CW-1:0] macro_out;

  // Read pipeline
  // The macro drives rd_out only in the cycle after a read, so its output
  // is captured into capture_q at once and decoded from there. With ECC the
  // decode takes capture_q in the very next cycle, so capture_q loads every
  // cycle and the SRAM read path, 240 ps of the 400 at the slow corner,
  // carries no enable mux.
  logic                read_pending_q;
  logic                macro_valid_q;
  logic                capture_valid_q;
  logic [LANES*CW-1:0] capture_q;
  logic [TAG_W-1:0]    tag_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q        <= 1'b0;
      write_q         <= 1'b0;
      read_pending_q  <= 1'b0;
      macro_valid_q   <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      enable_q        <= request;
      write_q         <= request && write;
      read_pending_q  <= request && !write;
      macro_valid_q   <= read_pending_q;
      capture_valid_q <= macro_valid_q;
    end
  end

  // Address and data are loaded every cycle and qualified by the enables,
  // which keeps the access decision off their paths.
  always_ff @(posedge clk) begin
    address_q <= address;
    code_q    <= write_code;
    tag_q[0]  <= request_tag;
    tag_q[1]  <= tag_q[0];
    tag_q[2]  <= tag_q[1];
    if (ECC || macro_valid_q) capture_q <= macro_out;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CW-1:0] lane_out;

    if (DEPTH == 2048 && ECC) begin : g_2048x39
      fakeram7_2048x39 u_ram (
        .clk     (clk),
        .ce_in   (enable_q),
        .we_in   (write_q),
        .addr_in (address_q),
        .wd_in   (code_q[lane*CW +: CW]),
        .rd_out  (lane_out)
      );
    end else if (DEPTH == 256 && !ECC) begin : g_256x32
      fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (enable_q),
        .we_in   (write_q),
        .addr_in (address_q),
        .wd_in   (code_q[lane*CW +: CW]),
        .rd_out  (lane_out)
      );
    end else begin : g_unsupported
      $error("swc_bank_sram: no macro for this DEPTH and ECC");
    end

    assign macro_out[lane*CW +: CW] = lane_out;
  end

  // ========================================================================
  // Decode
  // ========================================================================

  if (ECC) begin : g_decode
    // The decode takes two cycles, the syndromes in the first and the
    // correction in the second, and both end in registers, because the
    // whole decode does not fit one cycle at 400 ps.
    logic                check_valid_q;
    logic [LANES*32-1:0] check_data_q;
    logic [LANES*7-1:0]  check_syndrome_q;
    logic [TAG_W-1:0]    check_tag_q;
    logic                out_valid_q;
    logic [LANES*32-1:0] out_data_q;
    logic [LANES-1:0]    out_bad_q;
    logic [TAG_W-1:0]    out_tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_valid_q <= 1'b0;
        out_valid_q   <= 1'b0;
      end else begin
        check_valid_q <= capture_valid_q;
        out_valid_q   <= check_valid_q;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [6:0]  syndrome;
      logic [31:0] corrected;
      logic        bad;

      swc_secded_syndrome u_syndrome (
        .code     (capture_q[lane*CW +: CW]),
        .syndrome (syndrome)
      );

      swc_secded_correct u_correct (
        .data          (check_data_q[lane*32 +: 32]),
        .syndrome      (check_syndrome_q[lane*7 +: 7]),
        .corrected     (corrected),
        .uncorrectable (bad)
      );

      always_ff @(posedge clk) begin
        check_data_q[lane*32 +: 32]   <= capture_q[lane*CW +: 32];
        check_syndrome_q[lane*7 +: 7] <= syndrome;
        out_data_q[lane*32 +: 32]     <= corrected;
        out_bad_q[lane]               <= bad;
      end
    end

    always_ff @(posedge clk) begin
      check_tag_q <= tag_q[2];
      out_tag_q   <= check_tag_q;
    end

    assign read_valid    = out_valid_q;
    assign read_data     = out_data_q;
    assign read_tag      = out_tag_q;
    assign uncorrectable = out_bad_q;
    assign early_valid   = check_valid_q;
    assign early_tag     = check_tag_q;
  end else begin : g_no_decode
    assign read_valid    = capture_valid_q;
    assign read_data     = capture_q;
    assign read_tag      = tag_q[2];
    assign uncorrectable = '0;
    assign early_valid   = macro_valid_q;
    assign early_tag     = tag_q[1];
  end

endmodule
