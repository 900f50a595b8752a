// ============================================================================
// sram_clock_tb.sv : SRAM clock gates under CONTROL[1], netlist
// ============================================================================

`timescale 1ns/1ps

module sram_clock_tb;

  localparam int GATES = 19;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_COLUMNS = 12'h008;
  localparam logic [11:0] ADDR_DESC    = 12'h100;
  localparam logic [1:0]  TRANS_IDLE   = 2'd0;
  localparam logic [1:0]  TRANS_NONSEQ = 2'd2;

  localparam int  IDLE_CYCLES    = 200;
  localparam int  TRAFFIC_CYCLES = 600;
  localparam int  SHIFT_CYCLES   = 50;
  localparam int  WARM_UP        = 300;
  localparam real SAMPLE_DELAY   = 0.5;
  localparam real DRIVE_DELAY    = 0.2;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // hclk starts 0.3 ns late so that the two domains share no edge.
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #1.111 hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------
  logic         core_rst_n;
  logic         hresetn;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;

  logic         row_tvalid = 1'b0;
  logic [255:0] row_tdata  = '0;
  logic         row_tlast  = 1'b0;
  wire          row_tready;

  wire          col_tvalid;
  wire  [255:0] col_tdata;
  wire  [31:0]  col_tkeep;
  wire          col_tlast;
  wire  [5:0]   col_tid;
  wire  [7:0]   col_tuser;

  logic         hsel   = 1'b0;
  logic [11:0]  haddr  = '0;
  logic [1:0]   htrans = TRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire  [7:0]   scan_out;

  // The only subordinate on the bus, so HREADY is its own HREADYOUT.
  wire hready = hreadyout;

  r2c dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .row_tvalid    (row_tvalid),
    .row_tready    (row_tready),
    .row_tdata     (row_tdata),
    .row_tkeep     ({32{1'b1}}),
    .row_tlast     (row_tlast),
    .row_tuser     (1'b0),
    .col_tvalid    (col_tvalid),
    .col_tready    (1'b1),
    .col_tdata     (col_tdata),
    .col_tkeep     (col_tkeep),
    .col_tlast     (col_tlast),
    .col_tid       (col_tid),
    .col_tuser     (col_tuser),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Gate enables and macro clock pins
  // --------------------------------------------------------------------------
  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] macro_clock;

  localparam string GATE_NAMES [GATES] = '{
    "u_rowbuf.g_bank[0]", "u_rowbuf.g_bank[1]", "u_rowbuf.g_bank[2]", "u_rowbuf.g_bank[3]",
    "u_rowbuf.g_bank[4]", "u_rowbuf.g_bank[5]", "u_rowbuf.g_bank[6]", "u_rowbuf.g_bank[7]",
    "u_colbuf.g_value[0]", "u_colbuf.g_value[1]", "u_colbuf.g_value[2]", "u_colbuf.g_value[3]",
    "u_colbuf.g_value[4]", "u_colbuf.g_value[5]", "u_colbuf.g_value[6]", "u_colbuf.g_value[7]",
    "u_colbuf.g_valid[0]", "u_colbuf.g_valid[1]", "u_schema"};

  assign gate_enable[0]  = dut.\u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[1]  = dut.\u_rowbuf.g_bank[1].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[2]  = dut.\u_rowbuf.g_bank[2].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[3]  = dut.\u_rowbuf.g_bank[3].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[4]  = dut.\u_rowbuf.g_bank[4].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[5]  = dut.\u_rowbuf.g_bank[5].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[6]  = dut.\u_rowbuf.g_bank[6].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[7]  = dut.\u_rowbuf.g_bank[7].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[8]  = dut.\u_colbuf.g_value[0].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[9]  = dut.\u_colbuf.g_value[1].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[10] = dut.\u_colbuf.g_value[2].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[11] = dut.\u_colbuf.g_value[3].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[12] = dut.\u_colbuf.g_value[4].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[13] = dut.\u_colbuf.g_value[5].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[14] = dut.\u_colbuf.g_value[6].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[15] = dut.\u_colbuf.g_value[7].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[16] = dut.\u_colbuf.g_valid[0].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[17] = dut.\u_colbuf.g_valid[1].u_sram.u_clock_gate.u_icg .ENA;
  assign gate_enable[18] = dut.\u_schema.u_sram.u_clock_gate.u_icg .ENA;

  assign macro_clock[0]  = dut.\u_rowbuf.g_bank[0].u_sram.u_macro .clk;
  assign macro_clock[1]  = dut.\u_rowbuf.g_bank[1].u_sram.u_macro .clk;
  assign macro_clock[2]  = dut.\u_rowbuf.g_bank[2].u_sram.u_macro .clk;
  assign macro_clock[3]  = dut.\u_rowbuf.g_bank[3].u_sram.u_macro .clk;
  assign macro_clock[4]  = dut.\u_rowbuf.g_bank[4].u_sram.u_macro .clk;
  assign macro_clock[5]  = dut.\u_rowbuf.g_bank[5].u_sram.u_macro .clk;
  assign macro_clock[6]  = dut.\u_rowbuf.g_bank[6].u_sram.u_macro .clk;
  assign macro_clock[7]  = dut.\u_rowbuf.g_bank[7].u_sram.u_macro .clk;
  assign macro_clock[8]  = dut.\u_colbuf.g_value[0].u_sram.u_macro .clk;
  assign macro_clock[9]  = dut.\u_colbuf.g_value[1].u_sram.u_macro .clk;
  assign macro_clock[10] = dut.\u_colbuf.g_value[2].u_sram.u_macro .clk;
  assign macro_clock[11] = dut.\u_colbuf.g_value[3].u_sram.u_macro .clk;
  assign macro_clock[12] = dut.\u_colbuf.g_value[4].u_sram.u_macro .clk;
  assign macro_clock[13] = dut.\u_colbuf.g_value[5].u_sram.u_macro .clk;
  assign macro_clock[14] = dut.\u_colbuf.g_value[6].u_sram.u_macro .clk;
  assign macro_clock[15] = dut.\u_colbuf.g_value[7].u_sram.u_macro .clk;
  assign macro_clock[16] = dut.\u_colbuf.g_valid[0].u_sram.u_macro .clk;
  assign macro_clock[17] = dut.\u_colbuf.g_valid[1].u_sram.u_macro .clk;
  assign macro_clock[18] = dut.\u_schema.u_sram.u_macro .clk;

  // --------------------------------------------------------------------------
  // Pulse check
  // --------------------------------------------------------------------------
  // Every pin is sampled just before each rising core_clk edge. A pin must
  // pulse at that edge exactly when the gate's enable is 1 or the bench
  // holds the gate open: scan_en, or the written bit with test_mode at 0.
  bit               sram_clock_on = 1'b0;
  bit               checking      = 1'b0;
  bit               armed         = 1'b0;
  logic [GATES-1:0] expected      = '0;
  logic [GATES-1:0] enabled       = '0;
  int               pulses [GATES];
  string            case_name     = "";

  int case_cycles;
  int case_pulses  [GATES];
  int case_enabled [GATES];
  int case_errors;
  int case_rows;
  int case_beats;
  int case_unknown_beats;
  int errors         = 0;
  int failed_cases   = 0;
  int cases          = 0;
  int checked_cycles = 0;
  bit reported [GATES];
  bit row_taken      = 1'b0;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge macro_clock[gate])
      pulses[gate]++;
  end

  task automatic report_pin(input int gate, input string text);
    case_errors++;
    errors++;
    if (!reported[gate])
      $display("sram_clock: %s clk, case %s, cycle %0d: %s", GATE_NAMES[gate], case_name, case_cycles, text);
    reported[gate] = 1'b1;
  endtask

  function automatic bit beat_known();
    for (int word = 0; word < 4; word++)
      if (col_tkeep[8 * word] === 1'b1 && $isunknown(col_tdata[64 * word +: 64]))
        return 1'b0;
    return !$isunknown({col_tkeep, col_tlast, col_tid, col_tuser});
  endfunction

  always @(negedge core_clk) begin
    #(SAMPLE_DELAY);
    row_taken = row_tvalid && row_tready === 1'b1;
    if (armed && checking) begin
      case_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        case_pulses[gate] += pulses[gate];
        case_enabled[gate] += int'(enabled[gate] === 1'b1);
        if ($isunknown(expected[gate]))
          report_pin(gate, "gate enable unknown");
        else if (pulses[gate] != int'(expected[gate]))
          report_pin(gate, $sformatf("%0d pulses, expected %0d (enable %b)", pulses[gate], expected[gate],
                                     enabled[gate]));
        if (macro_clock[gate] !== 1'b0)
          report_pin(gate, $sformatf("pin at %b while core_clk is low", macro_clock[gate]));
      end
      if (row_taken && row_tlast)
        case_rows++;
      if (col_tvalid === 1'b1) begin
        case_beats++;
        if (!beat_known())
          case_unknown_beats++;
      end
    end

    for (int gate = 0; gate < GATES; gate++)
      pulses[gate] = 0;
    enabled  = gate_enable;
    expected = gate_enable | {GATES{scan_en | (sram_clock_on & !test_mode)}};
    armed    = checking;
  end

  // --------------------------------------------------------------------------
  // Rows of the reference workload
  // --------------------------------------------------------------------------
  // 16 words (L = 16, N = 14), an empty bitmap and 14 slots, four beats
  bit          rows_on = 1'b0;
  int          beat    = 0;
  logic [63:0] row_words [16];

  task automatic new_row();
    row_words[0] = 64'h0000_000E_0000_0010;
    row_words[1] = '0;
    for (int word = 2; word < 16; word++)
      row_words[word] = {$urandom, $urandom};
  endtask

  initial new_row();

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    if (row_taken) begin
      beat = (beat + 1) % 4;
      if (beat == 0)
        new_row();
    end
    row_tvalid = rows_on;
    row_tlast  = beat == 3;
    for (int word = 0; word < 4; word++)
      row_tdata[64 * word +: 64] = row_words[4 * beat + word];
  end

  // --------------------------------------------------------------------------
  // Bus access
  // --------------------------------------------------------------------------
  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                        output logic [31:0] value);
    int waits;
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    hwrite = write;
    htrans = TRANS_NONSEQ;
    @(negedge hclk);
    hsel   = 1'b0;
    hwrite = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = data;

    waits = 0;
    while (hreadyout !== 1'b1) begin
      if (++waits > 64)
        $fatal(1, "sram_clock: FAIL no answer to the access of 0x%03h after %0d hclk cycles", address, waits);
      @(negedge hclk);
    end
    value = hrdata;
    if (hresp !== 1'b0)
      $fatal(1, "sram_clock: FAIL %s of 0x%03h ends in ERROR", write ? "write" : "read", address);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(address, 1'b1, data, unused);
  endtask

  task automatic write_control(input logic [31:0] data);
    write_register(ADDR_CONTROL, data);
    sram_clock_on = data[1];
  endtask

  // test_mode and scan_en change away from both clock edges
  task automatic set_test(input logic mode, input logic shift);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mode = mode;
    scan_en   = shift;
  endtask

  // The walk control reads descriptors ahead after a schema write, so the
  // idle cases wait for 32 cycles without any gate enable first.
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    for (int cycle = 0; quiet < 32; cycle++) begin
      if (cycle == 1000)
        $fatal(1, "sram_clock: FAIL a gate enable still toggles 1000 cycles after the schema writes");
      @(posedge core_clk);
      #(DRIVE_DELAY);
      quiet = gate_enable === '0 ? quiet + 1 : 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  // An idle case must see no enable, and a case with traffic must take rows
  // and send known column beats.
  task automatic run_case(input string name, input bit traffic, input int cycles, input bit read_back = 1'b1);
    logic [31:0] control;
    logic [31:0] control_expected;
    int          fewest;
    int          most;
    int          least_enabled;
    int          most_enabled;
    int          never_enabled;
    string       problems;

    repeat (4) @(posedge core_clk);
    case_name          = name;
    case_cycles        = 0;
    case_errors        = 0;
    case_rows          = 0;
    case_beats         = 0;
    case_unknown_beats = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      case_pulses[gate]  = 0;
      case_enabled[gate] = 0;
    end
    checking = 1'b1;

    // CONTROL read in the case: the bit reads 0 in test_mode
    control_expected = {30'd0, sram_clock_on & !test_mode, traffic};
    control          = control_expected;
    if (read_back)
      access(ADDR_CONTROL, 1'b0, 32'd0, control);
    while (case_cycles < cycles)
      @(posedge core_clk);
    checking = 1'b0;

    fewest        = cycles;
    most          = 0;
    least_enabled = cycles;
    most_enabled  = 0;
    never_enabled = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      fewest        = case_pulses[gate] < fewest ? case_pulses[gate] : fewest;
      most          = case_pulses[gate] > most ? case_pulses[gate] : most;
      least_enabled = case_enabled[gate] < least_enabled ? case_enabled[gate] : least_enabled;
      most_enabled  = case_enabled[gate] > most_enabled ? case_enabled[gate] : most_enabled;
      never_enabled += int'(case_enabled[gate] == 0);
    end

    problems = "";
    if (case_errors != 0)
      problems = {problems, $sformatf(", %0d pin errors", case_errors)};
    if (control !== control_expected)
      problems = {problems, $sformatf(", CONTROL read 0x%08h, expected 0x%08h", control, control_expected)};
    if (!traffic && !scan_en && most_enabled != 0)
      problems = {problems, ", a gate enabled while idle"};
    if (traffic && (case_rows == 0 || case_beats == 0))
      problems = {problems, ", no rows or no column beats"};
    // Shift moves the unknowns of registers without a reset into the
    // column output, so only a case with traffic must send known beats.
    if (traffic && case_unknown_beats != 0)
      problems = {problems, $sformatf(", %0d column beats with unknown bits", case_unknown_beats)};

    cases++;
    checked_cycles += case_cycles;
    if (problems != "")
      failed_cases++;
    $display("sram_clock: %s: %s %0d cycles, pulses %0d to %0d a pin, enabled cycles %0d to %0d a pin (%0d pins never), CONTROL %s, %0d rows, %0d column beats%s",
             name, problems == "" ? "PASS" : "FAIL", case_cycles, fewest, most, least_enabled, most_enabled,
             never_enabled, read_back ? $sformatf("0x%08h", control) : "not read", case_rows, case_beats, problems);
  endtask

  initial begin
    // Reset for the minimum length, 16 core_clk and 8 hclk cycles
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    fork
      repeat (16) @(posedge core_clk);
      repeat (8) @(posedge hclk);
    join
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (8) @(negedge hclk);

    // Schema of the reference workload: fields 0 to 5, 8 bytes, depth 1
    for (int column = 0; column < 6; column++)
      write_register(ADDR_DESC + 12'(4 * column), 32'(column));
    write_register(ADDR_COLUMNS, 32'd6);
    wait_quiet();

    // Idle, the bit written in functional mode and test_mode raised after
    run_case("idle, bit 0, test_mode 0", 1'b0, IDLE_CYCLES);
    write_control(32'h2);
    run_case("idle, bit 1, test_mode 0", 1'b0, IDLE_CYCLES);
    set_test(1'b1, 1'b0);
    run_case("idle, bit 1, test_mode 1", 1'b0, IDLE_CYCLES);
    set_test(1'b0, 1'b0);
    write_control(32'h0);
    set_test(1'b1, 1'b0);
    run_case("idle, bit 0, test_mode 1", 1'b0, IDLE_CYCLES);
    set_test(1'b0, 1'b0);

    // Traffic: rows go on flowing while test_mode is 1, since core_rst_n and
    // hresetn stay high (the reset bypass passes the same level) and
    // scan_en stays 0.
    write_control(32'h1);
    rows_on = 1'b1;
    repeat (WARM_UP) @(posedge core_clk);
    run_case("traffic, bit 0, test_mode 0", 1'b1, TRAFFIC_CYCLES);
    write_control(32'h3);
    run_case("traffic, bit 1, test_mode 0", 1'b1, TRAFFIC_CYCLES);
    set_test(1'b1, 1'b0);
    run_case("traffic, bit 1, test_mode 1", 1'b1, TRAFFIC_CYCLES);
    set_test(1'b0, 1'b0);
    write_control(32'h1);
    set_test(1'b1, 1'b0);
    run_case("traffic, bit 0, test_mode 1", 1'b1, TRAFFIC_CYCLES);

    // Shift last, since it scrambles every flop, the bus side's included
    rows_on = 1'b0;
    set_test(1'b1, 1'b1);
    run_case("shift, bit 0, scan_en 1", 1'b0, SHIFT_CYCLES, 1'b0);

    if (failed_cases != 0)
      $fatal(1, "sram_clock: FAIL %0d of %0d cases, %0d pin errors, %0d pins over %0d cycles", failed_cases, cases,
             errors, GATES, checked_cycles);
    $display("sram_clock: PASS %0d cases, %0d pins over %0d cycles", cases, GATES, checked_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $fatal(1, "sram_clock: FAIL watchdog at %0.3f ns", $realtime);
  end

endmodule
