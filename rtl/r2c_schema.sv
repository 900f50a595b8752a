// ============================================================================
// r2c_schema.sv : descriptor SRAM and its two ports
// ============================================================================

module r2c_schema (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sram_clock_on,

  // walk control, first in priority
  input  logic        desc_read,
  input  logic [5:0]  desc_index,
  output logic [27:0] desc_data,

  // configuration
  input  logic        cfg_request,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_index,
  input  logic [27:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [27:0] cfg_rdata
);

  // ==========================================================================
  // Configuration access
  // ==========================================================================
  // A request is served in a cycle without a walk control read. The word
  // read comes out of the SRAM in the next cycle and is held in cfg_rdata,
  // and the acknowledge follows one cycle later. The request drops with the
  // acknowledge, so no access starts in the acknowledge cycle.
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_DATA,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t  state_q;
  logic        cfg_access;
  logic        cfg_was_read_q;
  logic [27:0] cfg_rdata_q;
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [27:0] sram_rdata;

  assign cfg_access = (state_q == CFG_IDLE) && cfg_request && !desc_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CFG_IDLE;
    end else begin
      unique case (state_q)
        CFG_IDLE: begin
          if (cfg_access) state_q <= CFG_DATA;
        end
        CFG_DATA: begin
          state_q <= CFG_ACK;
        end
        default: begin
          state_q <= CFG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_access) begin
      cfg_was_read_q <= !cfg_write;
    end
    if ((state_q == CFG_DATA) && cfg_was_read_q) begin
      cfg_rdata_q <= sram_rdata;
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================
  assign sram_enable = desc_read || cfg_access;
  assign sram_write = !desc_read && cfg_write;
  assign sram_addr = desc_read ? desc_index : cfg_index;

  r2c_sram_64x28 u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .clock_on  (sram_clock_on),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (cfg_wdata),
    .rdata  (sram_rdata)
  );

  assign desc_data = sram_rdata;
  assign cfg_ack = state_q == CFG_ACK;
  assign cfg_rdata = cfg_rdata_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((state_q != CFG_DATA) || cfg_request);
    end
  end

endmodule
