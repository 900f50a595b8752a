// ============================================================================
// r2c_ahb.sv : AHB-Lite registers and core handshake
// ============================================================================

module r2c_ahb #(
  parameter int           NUM_WALKERS    = 4,
  parameter logic [7:0]   METAL_REVISION = 8'd0
) (
  // core domain
  input  logic                   clk,
  input  logic                   rst_n,

  // hclk domain
  input  logic                   hclk,
  input  logic                   hrst_n,

  // AHB-Lite subordinate
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, and write data
  // above the widest field (a descriptor) is ignored.
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // configuration
  output logic                   cfg_enable,
  output logic [6:0]             cfg_group,
  output logic [6:0]             cfg_columns,
  output logic                   cfg_changed,
  output logic                   cfg_busy,
  output logic                   sram_clock_on,

  // schema store configuration port
  output logic                   cfg_request,
  output logic                   cfg_write,
  output logic [5:0]             cfg_index,
  output logic [27:0]            cfg_wdata,
  input  logic                   cfg_ack,
  input  logic [27:0]            cfg_rdata,

  // unit status
  input  logic                   ingest_idle,
  input  logic                   walk_idle,
  input  logic [NUM_WALKERS-1:0] walker_idle,
  input  logic                   build_idle,
  input  logic                   drain_idle,

  // counter events
  input  logic                   count_row,
  input  logic                   count_discard,
  input  logic [NUM_WALKERS-1:0] count_check_error,
  input  logic                   count_block,
  input  logic [NUM_WALKERS-1:0] count_read,

  // test
  input  logic                   test_mode
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [3:0] REG_CONTROL  = 4'd0;
  localparam logic [3:0] REG_GROUP    = 4'd1;
  localparam logic [3:0] REG_COLUMNS  = 4'd2;
  localparam logic [3:0] REG_STATUS   = 4'd3;
  localparam logic [3:0] REG_ROWS     = 4'd4;
  localparam logic [3:0] REG_DISCARDS = 4'd5;
  localparam logic [3:0] REG_ERRORS   = 4'd6;
  localparam logic [3:0] REG_BLOCKS   = 4'd7;
  localparam logic [3:0] REG_READS    = 4'd8;
  localparam logic [3:0] REG_REVISION = 4'd9;

  // block identity (ASCII "R2") and full-layer revision 1.5
  localparam logic [15:0] BLOCK_ID       = 16'h5232;
  localparam logic [3:0]  REVISION_MAJOR = 4'd1;
  localparam logic [3:0]  REVISION_MINOR = 4'd5;

  localparam logic [6:0] MAX_GROUP   = 7'd64;
  localparam logic [6:0] MAX_COLUMNS = 7'd64;

  typedef enum logic [1:0] {
    BUS_READY,
    BUS_WAIT,
    BUS_REQUEST,
    BUS_ERROR
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_SCHEMA,
    CORE_ANSWER
  } core_state_t;

  // ==========================================================================
  // Handshake
  // ==========================================================================
  logic        request_q;
  logic        request_core;
  logic        acknowledge_q;
  logic        acknowledge_bus;
  logic        core_running;

  // hclk side, held from request up to the return of the acknowledge
  logic [11:0] transfer_addr_q;
  logic        transfer_write_q;
  logic        transfer_size_ok_q;
  logic [27:0] transfer_wdata_q;

  // core side, held while the acknowledge is up
  logic [31:0] answer_rdata_q;
  logic        answer_error_q;

  r2c_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  // The two hclk synchronizers have no reset, so that after an AHB reset the
  // hclk side sees the true acknowledge and core state in its first cycle.
  r2c_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge_bus)
  );

  r2c_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  // ==========================================================================
  // AHB-Lite side
  // ==========================================================================
  bus_state_t  bus_state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [1:0]  early_start_q;
  logic        early_capture;
  logic        reset_idle_q;

  logic [11:0] address_q;
  logic        write_q;
  logic [2:0]  size_q;

  logic        transfer_loaded_q;
  logic        address_phase;
  logic        launch;

  // A write launches one edge after its data was taken from the bus, never in
  // the same edge. A reset that falls before the data edge then reaches
  // request_q before the launch edge, so write data that a manager in reset
  // has already changed never crosses.
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && (bus_state_q == BUS_READY);
  assign launch        = hrst_n && (bus_state_q == BUS_WAIT) && core_running && !acknowledge_bus
                         && (transfer_loaded_q || !write_q);

  // address phase
  always_ff @(posedge hclk) begin
    if (bus_state_q == BUS_READY) begin
      address_q <= ahb_haddr;
      write_q   <= ahb_hwrite;
      size_q    <= ahb_hsize;
    end
  end

  // Transfer registers, loaded at the first edge of the data phase and held
  // until the access ends. Their enable leaves out the reset, which falls
  // asynchronously: a fall at the launch edge could otherwise raise request_q
  // over a partly loaded transfer.
  always_ff @(posedge hclk) begin
    if (bus_state_q == BUS_WAIT && !transfer_loaded_q) begin
      transfer_addr_q    <= address_q;
      transfer_write_q   <= write_q;
      transfer_size_ok_q <= (size_q == 3'd2);
      transfer_wdata_q   <= ahb_hwdata[27:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      transfer_loaded_q <= 1'b0;
    end else begin
      transfer_loaded_q <= (bus_state_q == BUS_WAIT);
    end
  end

  // A reset abandons the access under way. An address phase taken while the
  // synchronized reset is still low (the first cycles after release) is kept
  // and served once the reset ends. The bus drives IDLE during reset, and an
  // address phase counts only after an IDLE cycle under reset, so that one
  // still driven on the first reset edge is dropped with its transfer. An
  // early start is held for two reset cycles at most, so that a state that
  // the flops power up in is cleared within the minimum reset length.
  assign early_capture = address_phase && reset_idle_q;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request_q     <= 1'b0;
      hresp_q       <= 1'b0;
      hrdata_q      <= '0;
      reset_idle_q  <= !(ahb_hsel && ahb_htrans[1]);
      early_start_q <= {early_start_q[0], early_capture};
      if (early_capture) begin
        bus_state_q <= BUS_WAIT;
        hreadyout_q <= 1'b0;
      end else if (!(bus_state_q == BUS_WAIT && (|early_start_q))) begin
        bus_state_q <= BUS_READY;
        hreadyout_q <= 1'b1;
      end
    end else begin
      early_start_q <= '0;
      reset_idle_q  <= 1'b0;
      hrdata_q      <= '0;
      case (bus_state_q)
        BUS_READY: begin
          hresp_q <= 1'b0;
          if (address_phase) begin
            bus_state_q <= BUS_WAIT;
            hreadyout_q <= 1'b0;
          end else begin
            hreadyout_q <= 1'b1;
          end
        end

        BUS_WAIT: begin
          if (!core_running) begin
            bus_state_q <= BUS_ERROR;
            hresp_q     <= 1'b1;
          end else if (launch) begin
            bus_state_q <= BUS_REQUEST;
            request_q   <= 1'b1;
          end
        end

        BUS_REQUEST: begin
          if (!core_running) begin
            bus_state_q <= BUS_ERROR;
            request_q   <= 1'b0;
            hresp_q     <= 1'b1;
          end else if (acknowledge_bus) begin
            request_q <= 1'b0;
            if (answer_error_q) begin
              bus_state_q <= BUS_ERROR;
              hresp_q     <= 1'b1;
            end else begin
              bus_state_q <= BUS_READY;
              hreadyout_q <= 1'b1;
              hrdata_q    <= answer_rdata_q;
            end
          end
        end

        // second cycle of the ERROR response
        BUS_ERROR: begin
          bus_state_q <= BUS_READY;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ==========================================================================
  // Core side
  // ==========================================================================
  core_state_t core_state_q;

  logic [11:0] command_addr_q;
  logic        command_write_q;
  logic        command_size_ok_q;
  logic [27:0] command_wdata_q;

  logic        enable_q;
  logic [6:0]  group_q;
  logic [6:0]  columns_q;
  logic        changed_q;
  logic        schema_request_q;
  logic        idle;

  logic [31:0] rows_q;
  logic [31:0] discards_q;
  logic [31:0] errors_q;
  logic [31:0] blocks_q;
  logic [31:0] reads_q;

  // capture of the held transfer
  always_ff @(posedge clk) begin
    if (core_state_q == CORE_IDLE && request_core) begin
      command_addr_q    <= transfer_addr_q;
      command_write_q   <= transfer_write_q;
      command_size_ok_q <= transfer_size_ok_q;
      command_wdata_q   <= transfer_wdata_q;
    end
  end

  // metal revision, one tie pair per bit
  logic [7:0]  metal_revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal_revision
    r2c_metal_bit #(
      .VALUE (METAL_REVISION[bit_index])
    ) u_bit (
      .value (metal_revision[bit_index])
    );
  end

  // decode
  logic [3:0]  register_number;
  logic [6:0]  write_value;
  logic        aligned;
  logic        is_register;
  logic        is_descriptor;
  logic        command_error;
  logic        accept_control;
  logic        accept_group;
  logic        accept_columns;
  logic [31:0] register_value;

  assign register_number = command_addr_q[5:2];
  assign write_value     = command_wdata_q[6:0];
  assign aligned         = (command_addr_q[1:0] == 2'd0);
  assign is_register     = aligned && (command_addr_q[11:6] == 6'd0) && (register_number <= REG_REVISION);
  assign is_descriptor   = aligned && (command_addr_q[11:8] == 4'h1);

  always_comb begin
    command_error  = 1'b0;
    accept_control = 1'b0;
    accept_group   = 1'b0;
    accept_columns = 1'b0;
    register_value = '0;

    case (register_number)
      REG_CONTROL:  register_value = {30'd0, sram_clock_on, enable_q};
      REG_GROUP:    register_value = {25'd0, group_q};
      REG_COLUMNS:  register_value = {25'd0, columns_q};
      REG_STATUS:   register_value = {31'd0, idle};
      REG_ROWS:     register_value = rows_q;
      REG_DISCARDS: register_value = discards_q;
      REG_ERRORS:   register_value = errors_q;
      REG_BLOCKS:   register_value = blocks_q;
      REG_READS:    register_value = reads_q;
      REG_REVISION: register_value = {BLOCK_ID, REVISION_MAJOR, REVISION_MINOR, metal_revision};
      default:      register_value = '0;
    endcase

    if (!command_size_ok_q) begin
      command_error = 1'b1;
    end else if (is_descriptor) begin
      command_error = command_write_q && !idle;
    end else if (!is_register) begin
      command_error = 1'b1;
    end else if (command_write_q) begin
      case (register_number)
        REG_CONTROL: begin
          accept_control = 1'b1;
        end
        REG_GROUP: begin
          accept_group  = idle && (write_value != 7'd0) && (write_value <= MAX_GROUP);
          command_error = !accept_group;
        end
        REG_COLUMNS: begin
          accept_columns = idle && (write_value <= MAX_COLUMNS);
          command_error  = !accept_columns;
        end
        default: begin
          command_error = 1'b1;
        end
      endcase
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state_q     <= CORE_IDLE;
      acknowledge_q    <= 1'b0;
      schema_request_q <= 1'b0;
      changed_q        <= 1'b0;
      enable_q         <= 1'b0;
      group_q          <= MAX_GROUP;
      columns_q        <= 7'd0;
    end else begin
      changed_q <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (request_core) begin
            core_state_q <= CORE_DECODE;
          end
        end

        CORE_DECODE: begin
          if (is_descriptor && !command_error) begin
            core_state_q     <= CORE_SCHEMA;
            schema_request_q <= 1'b1;
          end else begin
            core_state_q  <= CORE_ANSWER;
            acknowledge_q <= 1'b1;
            if (accept_control) begin
              enable_q <= command_wdata_q[0];
            end
            if (accept_group) begin
              group_q   <= write_value;
              changed_q <= 1'b1;
            end
            if (accept_columns) begin
              columns_q <= write_value;
              changed_q <= 1'b1;
            end
          end
        end

        CORE_SCHEMA: begin
          if (cfg_ack) begin
            core_state_q     <= CORE_ANSWER;
            schema_request_q <= 1'b0;
            acknowledge_q    <= 1'b1;
            changed_q        <= command_write_q;
          end
        end

        CORE_ANSWER: begin
          if (!request_core) begin
            core_state_q  <= CORE_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // SRAM clock gates held open, CONTROL[1]
  logic sram_clock_on_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_clock_on_q <= 1'b0;
    end else if (core_state_q == CORE_DECODE && accept_control) begin
      sram_clock_on_q <= command_wdata_q[1];
    end
  end

  assign sram_clock_on = sram_clock_on_q && !test_mode;

  // Answer, loaded once per request and held while the acknowledge is up.
  // As for the transfer registers, the enable leaves out the reset, so that
  // a core reset at the decode edge cannot raise the acknowledge over a
  // partly loaded answer.
  always_ff @(posedge clk) begin
    if (!acknowledge_q && core_state_q == CORE_DECODE && !(is_descriptor && !command_error)) begin
      answer_error_q <= command_error;
      answer_rdata_q <= (command_write_q || command_error) ? 32'd0 : register_value;
    end else if (!acknowledge_q && core_state_q == CORE_SCHEMA && cfg_ack) begin
      answer_error_q <= 1'b0;
      answer_rdata_q <= command_write_q ? 32'd0 : {4'd0, cfg_rdata};
    end
  end

  assign cfg_enable  = enable_q;
  assign cfg_group   = group_q;
  assign cfg_columns = columns_q;
  assign cfg_changed = changed_q;
  assign cfg_busy    = (core_state_q == CORE_SCHEMA && command_write_q) || changed_q;

  assign cfg_request = schema_request_q;
  assign cfg_write   = command_write_q;
  assign cfg_index   = command_addr_q[7:2];
  assign cfg_wdata   = command_wdata_q;

  // ==========================================================================
  // Status and counters
  // ==========================================================================
  assign idle = ingest_idle && walk_idle && (&walker_idle) && build_idle && drain_idle;

  logic       row_step_q;
  logic       discard_step_q;
  logic [2:0] error_step_q;
  logic       block_step_q;
  logic [2:0] read_step_q;

  logic [2:0] error_events;
  logic [2:0] read_events;

  always_comb begin
    error_events = {2'd0, count_discard};
    read_events  = 3'd0;
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      error_events = error_events + {2'd0, count_check_error[walker]};
      read_events  = read_events + {2'd0, count_read[walker]};
    end
  end

  // event sums, one cycle ahead of the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_step_q     <= 1'b0;
      discard_step_q <= 1'b0;
      error_step_q   <= 3'd0;
      block_step_q   <= 1'b0;
      read_step_q    <= 3'd0;
    end else begin
      row_step_q     <= count_row;
      discard_step_q <= count_discard;
      error_step_q   <= error_events;
      block_step_q   <= count_block;
      read_step_q    <= read_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_q     <= '0;
      discards_q <= '0;
      errors_q   <= '0;
      blocks_q   <= '0;
      reads_q    <= '0;
    end else begin
      rows_q     <= rows_q + {31'd0, row_step_q};
      discards_q <= discards_q + {31'd0, discard_step_q};
      errors_q   <= errors_q + {29'd0, error_step_q};
      blocks_q   <= blocks_q + {31'd0, block_step_q};
      reads_q    <= reads_q + {29'd0, read_step_q};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // the schema port request stays up until its answer
  assert property (@(posedge clk) disable iff (!rst_n)
    cfg_request && !cfg_ack |=> cfg_request);

  // a new request only with the handshake at zero
  assert property (@(posedge hclk) disable iff (!hrst_n)
    $rose(request_q) |-> $past(!acknowledge_bus));

  // every ERROR response takes two cycles
  assert property (@(posedge hclk) disable iff (!hrst_n)
    hresp_q && hreadyout_q |-> $past(hresp_q && !hreadyout_q));

endmodule
