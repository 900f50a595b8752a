// ============================================================================
// r2c_rowbuf.sv : eight row banks with lane steering
// ============================================================================

module r2c_rowbuf
  import r2c_pkg::NUM_LANES;
(
  input  logic             clk,
  // verilator lint_off UNUSEDSIGNAL
  // read by the assertions only
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             scan_en,
  input  logic             sram_clock_on,

  input  logic [3:0]       write,
  input  logic [3:0]       write_side,
  input  logic [3:0][7:0]  write_addr,
  input  logic [3:0][63:0] write_data,

  input  logic [3:0]       read,
  input  logic [3:0]       read_side,
  input  logic [3:0][7:0]  read_addr,
  output logic [3:0][63:0] read_data
);

  logic [7:0][63:0] bank_data;
  logic [3:0]       side_q;

  // ==========================================================================
  // Banks, side s of lane w is bank w + 4s
  // ==========================================================================
  // The walker's read wins the bank. Walk control keeps the ingest and the
  // walker of a lane on different sides, so the write is never dropped.
  for (genvar b = 0; b < 2 * NUM_LANES; b++) begin : g_bank
    localparam int   LANE = b % NUM_LANES;
    localparam logic SIDE = 1'(b / NUM_LANES);

    logic       read_here;
    logic       write_here;
    logic [7:0] addr;

    assign read_here  = read[LANE] && (read_side[LANE] == SIDE);
    assign write_here = write[LANE] && (write_side[LANE] == SIDE);
    assign addr       = read_here ? read_addr[LANE] : write_addr[LANE];

    r2c_sram_256x64 u_sram (
      .clk      (clk),
      .scan_en  (scan_en),
      .clock_on (sram_clock_on),
      .enable   (read_here || write_here),
      .write    (!read_here && write_here),
      .addr     (addr),
      .wdata    (write_data[LANE]),
      .rdata    (bank_data[b])
    );

    read_write_apart : assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here));
  end

  // ==========================================================================
  // Read data select
  // ==========================================================================
  // Only the side is registered; the word itself comes straight from the
  // macro so that the walker's W1 stage covers the read and the select.
  always_ff @(posedge clk) begin
    side_q <= read_side;
  end

  for (genvar w = 0; w < NUM_LANES; w++) begin : g_read
    assign read_data[w] = side_q[w] ? bank_data[w + NUM_LANES] : bank_data[w];
  end

endmodule
