// ============================================================================
// r2c_rowbuf_tb.sv : self-checking unit testbench of the row buffer
// ============================================================================
`timescale 1ns / 1ps

module r2c_rowbuf_tb;

  logic             clk = 1'b0;
  logic             rst_n     = 1'b1;
  logic             scan_en   = 1'b0;
  logic [3:0]       write = '0;
  logic [3:0]       write_side = '0;
  logic [3:0][7:0]  write_addr = '0;
  logic [3:0][63:0] write_data = '0;
  logic [3:0]       read = '0;
  logic [3:0]       read_side = '0;
  logic [3:0][7:0]  read_addr = '0;
  logic [3:0][63:0] read_data;

  always #0.5 clk = ~clk;

  r2c_rowbuf u_rowbuf (.*);

  // ==========================================================================
  // Reference banks and read checks
  // ==========================================================================
  logic [63:0] model [8][256];
  logic [63:0] expected [4];
  logic [3:0]  expecting = '0;
  int          errors = 0;
  int          reads_checked = 0;
  int          passed = 0;
  int          failed = 0;

  always @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (expecting[w]) begin
        reads_checked++;
        if (read_data[w] !== expected[w]) begin
          if (errors < 20) begin
            $display("ERROR: lane %0d read %h, expected %h", w, read_data[w], expected[w]);
          end
          errors++;
        end
      end
      expecting[w] <= read[w];
      if (read[w]) begin
        expected[w] <= model[w + 4 * int'(read_side[w])][read_addr[w]];
      end
      if (write[w]) begin
        model[w + 4 * int'(write_side[w])][write_addr[w]] = write_data[w];
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change 0.1 ns after the edge, so that the banks' gated clocks,
  // which rise a delta later, never take the next cycle's inputs.
  task automatic idle_cycle();
    write <= '0;
    read  <= '0;
    @(posedge clk);
    #0.1;
  endtask

  task automatic fill_all();
    for (int side = 0; side < 2; side++) begin
      for (int a = 0; a < 256; a++) begin
        for (int w = 0; w < 4; w++) begin
          write[w]      <= 1'b1;
          write_side[w] <= 1'(side);
          write_addr[w] <= 8'(a);
          write_data[w] <= {8'(w + 4 * side), 8'(a), 16'h5a5a, $urandom()};
        end
        read <= '0;
        @(posedge clk);
        #0.1;
      end
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < 256; a++) begin
      for (int w = 0; w < 4; w++) begin
        read[w]      <= 1'b1;
        read_side[w] <= 1'(a % 2);
        read_addr[w] <= 8'(255 - a);
      end
      write <= '0;
      @(posedge clk);
      #0.1;
    end
  endtask

  // Reads and writes on every lane at once, never on the same bank
  task automatic mixed(int cycles);
    for (int i = 0; i < cycles; i++) begin
      for (int w = 0; w < 4; w++) begin
        logic side;
        side = 1'($urandom_range(1, 0));
        read[w]       <= ($urandom_range(3, 0) != 0);
        read_side[w]  <= side;
        read_addr[w]  <= 8'($urandom_range(255, 0));
        write[w]      <= ($urandom_range(2, 0) != 0);
        write_side[w] <= !side;
        write_addr[w] <= 8'($urandom_range(255, 0));
        write_data[w] <= {$urandom(), $urandom()};
      end
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic finish_test(string name);
    idle_cycle();
    idle_cycle();
    if (errors == 0) begin
      $display("PASS %s (%0d reads checked)", name, reads_checked);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, errors);
      failed++;
    end
    errors = 0;
    reads_checked = 0;
  endtask

  initial begin
    idle_cycle();
    fill_all();
    read_all();
    finish_test("fill_and_read_back");

    mixed(20000);
    finish_test("mixed_read_write");

    // a read and a write on one bank in one cycle must trip the assertion
    if ($test$plusargs("collide")) begin
      write      <= 4'b0001;
      write_side <= 4'b0001;
      read       <= 4'b0001;
      read_side  <= 4'b0001;
      @(posedge clk);
      #0.1;
      idle_cycle();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "row buffer unit test failed");
    end
    $finish;
  end

endmodule
