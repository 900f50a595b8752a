// ============================================================================
// r2c_colbuf.sv : column banks, free lists and closed-block queue
// ============================================================================

module r2c_colbuf (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sram_clock_on,

  // free blocks, one per side
  output logic [1:0]           value_ready,
  output logic [1:0][6:0]      value_ready_block,
  input  logic [1:0]           value_take,
  output logic [1:0]           validity_ready,
  output logic [1:0][3:0]      validity_ready_block,
  input  logic [1:0]           validity_take,

  // word writes
  input  logic [1:0]           value_write,
  input  logic [1:0][6:0]      value_write_block,
  input  logic [1:0][3:0]      value_write_word,
  input  logic [1:0][63:0]     value_write_data,
  input  logic [1:0]           validity_write,
  input  logic [1:0][3:0]      validity_write_block,
  input  logic [1:0][3:0]      validity_write_word,
  input  logic [1:0][63:0]     validity_write_data,

  // closed blocks from the builder
  input  logic [3:0]           close_push,
  input  logic [3:0][7:0]      close_block,
  input  logic [3:0][4:0]      close_count,
  input  logic [3:0][5:0]      close_tid,
  input  logic [3:0][5:0]      close_user,
  output logic                 buffer_hold,

  // closed-block queue head
  output logic                 queue_valid,
  output logic [7:0]           queue_block,
  output logic [4:0]           queue_count,
  output logic [5:0]           queue_tid,
  output logic [5:0]           queue_user,
  input  logic                 queue_pop,

  // drain reads and frees
  input  logic                 read_request,
  input  logic [7:0]           read_block,
  input  logic [3:0]           read_word,
  output logic                 read_grant,
  output logic [3:0][63:0]     value_read_data,
  output logic [63:0]          validity_read_data,
  input  logic                 free,
  input  logic [7:0]           free_block
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int BANKS        = 10;
  localparam int VALUE_BANKS  = 8;
  localparam int DEPTH        = 4;
  localparam int URGENT       = 2;
  localparam int POINTER      = $clog2(DEPTH);
  localparam int QUEUE        = 32;
  localparam int QUEUE_LANES  = 4;

  // ==========================================================================
  // Bank write queues
  // ==========================================================================
  // Banks 0..7 are the value and offset banks, 8 and 9 the validity banks.
  // A queue takes up to two words a cycle. At URGENT entries or more it
  // writes ahead of the drain, so with the hold at DEPTH it never overflows.
  logic [BANKS-1:0][1:0]            push;
  logic [BANKS-1:0][1:0][7:0]       push_address;
  logic [BANKS-1:0][1:0][63:0]      push_data;
  logic [BANKS-1:0][POINTER:0]      queued;
  logic [BANKS-1:0][POINTER-1:0]    head;
  logic [BANKS-1:0][DEPTH-1:0][7:0] entry_address;
  logic [BANKS-1:0][DEPTH-1:0]      entry_valid;
  logic [BANKS-1:0][DEPTH-1:0][63:0] entry_data;
  logic [BANKS-1:0]                 reading;
  logic [BANKS-1:0]                 writing;
  logic [BANKS-1:0]                 urgent;
  logic [BANKS-1:0]                 conflict;
  logic [BANKS-1:0]                 full;

  always_comb begin
    push         = '0;
    push_address = '0;
    push_data    = '0;
    for (int bank = 0; bank < VALUE_BANKS; bank++) begin
      for (int port = 0; port < 2; port++) begin
        push[bank][port] = value_write[port]
                        && value_write_block[port][6] == bank[2]
                        && value_write_word[port][1:0] == bank[1:0];
        push_address[bank][port] = {value_write_block[port][5:0], value_write_word[port][3:2]};
        push_data[bank][port]    = value_write_data[port];
      end
    end
    for (int bank = VALUE_BANKS; bank < BANKS; bank++) begin
      for (int port = 0; port < 2; port++) begin
        push[bank][port] = validity_write[port]
                        && validity_write_block[port][3] == bank[0];
        push_address[bank][port] = {1'b0, validity_write_block[port][2:0],
                                    validity_write_word[port]};
        push_data[bank][port]    = validity_write_data[port];
      end
    end
  end

  // read address of the drain in each bank
  logic [7:0] value_read_address;
  logic [7:0] validity_read_address;
  logic [1:0] value_request;
  logic [1:0] validity_request;

  assign value_read_address    = {read_block[5:0], read_word[3:2]};
  assign validity_read_address = {1'b0, read_block[2:0], read_word};

  assign value_request[0]    = read_request && !read_block[7] && !read_block[6];
  assign value_request[1]    = read_request && !read_block[7] && read_block[6];
  assign validity_request[0] = read_request && read_block[7] && !read_block[3];
  assign validity_request[1] = read_request && read_block[7] && read_block[3];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    logic                        entry_clock;
    logic [POINTER-1:0]          tail;
    logic [1:0]                  pushes;
    logic [7:0]                  first_address;
    logic [63:0]                 first_data;
    logic [DEPTH-1:0][7:0]       address_register;
    logic [DEPTH-1:0][63:0]      data_register;
    logic [7:0]                  read_address;

    // the first word pushed is port 0's when it pushes, else port 1's
    assign pushes        = 2'(push[bank][0]) + 2'(push[bank][1]);
    assign first_address = push[bank][0] ? push_address[bank][0] : push_address[bank][1];
    assign first_data    = push[bank][0] ? push_data[bank][0] : push_data[bank][1];

    r2c_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (|push[bank]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    // entries are qualified by the count and need no reset
    always_ff @(posedge entry_clock) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic [POINTER-1:0] offset;
        offset = POINTER'(entry) - tail;
        if (offset == POINTER'(0) && pushes != 2'd0) begin
          address_register[entry] <= first_address;
          data_register[entry]    <= first_data;
        end
        if (offset == POINTER'(1) && pushes == 2'd2) begin
          address_register[entry] <= push_address[bank][1];
          data_register[entry]    <= push_data[bank][1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail <= '0;
      end else begin
        tail <= tail + POINTER'(pushes);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[bank]   <= '0;
        queued[bank] <= '0;
      end else begin
        head[bank]   <= head[bank] + POINTER'(writing[bank]);
        queued[bank] <= queued[bank] + (POINTER+1)'(pushes) - (POINTER+1)'(writing[bank]);
      end
    end

    assign entry_address[bank] = address_register;
    assign entry_data[bank]    = data_register;

    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic [POINTER-1:0] age;
        age = POINTER'(entry) - head[bank];
        entry_valid[bank][entry] = {1'b0, age} < queued[bank];
      end
    end

    queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
      queued[bank] <= (POINTER+1)'(DEPTH));

    assign read_address   = bank < VALUE_BANKS ? value_read_address : validity_read_address;
    assign urgent[bank]   = queued[bank] >= (POINTER+1)'(URGENT);
    assign full[bank]     = queued[bank] == (POINTER+1)'(DEPTH);

    always_comb begin
      conflict[bank] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_valid[bank][entry] && address_register[entry] == read_address) begin
          conflict[bank] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================
  // A drain read takes every bank of its set in one cycle. It waits while a
  // bank of the set is urgent or still holds a write to the line it reads.
  logic [1:0] value_grant;
  logic [1:0] validity_grant;
  logic       value_set_read;
  logic       validity_bank_read;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      value_grant[set] = value_request[set]
                      && !(|urgent[4*set +: 4])
                      && !(|conflict[4*set +: 4]);
    end
    for (int bank = 0; bank < 2; bank++) begin
      validity_grant[bank] = validity_request[bank]
                          && !urgent[VALUE_BANKS + bank]
                          && !conflict[VALUE_BANKS + bank];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank < VALUE_BANKS) begin
        reading[bank] = value_grant[bank / 4];
      end else begin
        reading[bank] = validity_grant[bank - VALUE_BANKS];
      end
      writing[bank] = !reading[bank] && queued[bank] != '0;
    end
  end

  assign read_grant = |{value_grant, validity_grant};

  always_ff @(posedge clk) begin
    if (read_grant) begin
      value_set_read     <= value_grant[1];
      validity_bank_read <= validity_grant[1];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [VALUE_BANKS-1:0][63:0] value_bank_data;
  logic [1:0][63:0]             validity_bank_data;

  for (genvar bank = 0; bank < VALUE_BANKS; bank++) begin : g_value
    r2c_sram_256x64 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .clock_on  (sram_clock_on),
      .enable (reading[bank] || writing[bank]),
      .write  (writing[bank]),
      .addr   (reading[bank] ? value_read_address : entry_address[bank][head[bank]]),
      .wdata  (entry_data[bank][head[bank]]),
      .rdata  (value_bank_data[bank])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_valid
    r2c_sram_128x64 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .clock_on  (sram_clock_on),
      .enable (reading[VALUE_BANKS + bank] || writing[VALUE_BANKS + bank]),
      .write  (writing[VALUE_BANKS + bank]),
      .addr   (reading[VALUE_BANKS + bank] ? validity_read_address[6:0]
                                           : entry_address[VALUE_BANKS + bank][head[VALUE_BANKS + bank]][6:0]),
      .wdata  (entry_data[VALUE_BANKS + bank][head[VALUE_BANKS + bank]]),
      .rdata  (validity_bank_data[bank])
    );
  end

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      value_read_data[position] = value_set_read ? value_bank_data[4 + position]
                                                 : value_bank_data[position];
    end
  end

  assign validity_read_data = validity_bank_read ? validity_bank_data[1] : validity_bank_data[0];

  // ==========================================================================
  // Free lists
  // ==========================================================================
  // Each side keeps one free block ready: set 0 and set 1 for the value
  // pool, the lowest and the highest free block for the validity pool.
  // lowest set bit as a mask, in two levels of eight to keep it shallow
  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [7:0]  group_any;
    logic [7:0]  group_first;
    logic [63:0] mask;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |bits[8*group +: 8];
    end
    group_first = group_any & ~(group_any - 8'd1);
    for (int group = 0; group < 8; group++) begin
      logic [7:0] part;
      part = bits[8*group +: 8];
      mask[8*group +: 8] = group_first[group] ? part & ~(part - 8'd1) : 8'd0;
    end
    return mask;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int position = 0; position < 64; position++) begin
      if (one_hot[position]) begin
        index = index | 6'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] reverse(input logic [15:0] bits);
    logic [15:0] reversed;
    for (int position = 0; position < 16; position++) begin
      reversed[position] = bits[15 - position];
    end
    return reversed;
  endfunction

  logic [1:0][63:0] value_free;
  logic [15:0]      validity_free;

  for (genvar set = 0; set < 2; set++) begin : g_value_free
    logic        refill;
    logic [63:0] lowest;
    logic [63:0] returned;

    assign refill   = !value_ready[set] || value_take[set];
    assign lowest   = lowest_one(value_free[set]);
    assign returned = (free && !free_block[7] && free_block[6] == 1'(set))
                    ? 64'd1 << free_block[5:0] : 64'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value_free[set]  <= '1;
        value_ready[set] <= 1'b0;
      end else begin
        value_free[set] <= (refill ? value_free[set] & ~lowest : value_free[set]) | returned;
        if (refill) begin
          value_ready[set] <= |value_free[set];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (refill) begin
        value_ready_block[set] <= {1'(set), encode(lowest)};
      end
    end
  end

  logic        validity_refill_low;
  logic        validity_refill_high;
  logic [15:0] validity_low;
  logic [15:0] validity_high;
  logic        validity_single;
  logic [15:0] validity_returned;
  logic [15:0] validity_claimed;

  assign validity_refill_low  = !validity_ready[0] || validity_take[0];
  assign validity_refill_high = !validity_ready[1] || validity_take[1];
  assign validity_low         = lowest_one({48'd0, validity_free})[15:0];
  assign validity_high        = reverse(lowest_one({48'd0, reverse(validity_free)})[15:0]);
  assign validity_single      = validity_low == validity_high;
  assign validity_returned    = (free && free_block[7]) ? 16'd1 << free_block[3:0] : 16'd0;

  always_comb begin
    validity_claimed = '0;
    if (validity_refill_low) begin
      validity_claimed = validity_claimed | validity_low;
    end
    if (validity_refill_high && !(validity_refill_low && validity_single)) begin
      validity_claimed = validity_claimed | validity_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      validity_free  <= '1;
      validity_ready <= '0;
    end else begin
      validity_free <= (validity_free & ~validity_claimed) | validity_returned;
      if (validity_refill_low) begin
        validity_ready[0] <= |validity_free;
      end
      if (validity_refill_high) begin
        validity_ready[1] <= |validity_free && !(validity_refill_low && validity_single);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (validity_refill_low) begin
      validity_ready_block[0] <= encode({48'd0, validity_low})[3:0];
    end
    if (validity_refill_high) begin
      validity_ready_block[1] <= encode({48'd0, validity_high})[3:0];
    end
  end

  // ==========================================================================
  // Closed-block queue
  // ==========================================================================
  typedef struct packed {
    logic [7:0] block;
    logic [4:0] count;
    logic [5:0] tid;
    logic [5:0] user;
  } header_t;

  header_t [QUEUE-1:0]         queue_entry;
  header_t [QUEUE_LANES-1:0]   lane_header;
  header_t [QUEUE_LANES-1:0]   packed_header;
  logic [4:0]                  queue_head;
  logic [4:0]                  queue_tail;
  logic [5:0]                  queue_used;
  logic [2:0]                  pushed;
  logic                        queue_clock;

  // Close lanes are staged one cycle. A header then reaches the queue after
  // the last word of its block has entered the bank queues, never before.
  logic [QUEUE_LANES-1:0] staged_push;
  logic [2:0]             staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_push <= '0;
    end else begin
      staged_push <= close_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < QUEUE_LANES; lane++) begin
      if (close_push[lane]) begin
        lane_header[lane] <= '{block: close_block[lane], count: close_count[lane],
                               tid: close_tid[lane], user: close_user[lane]};
      end
    end
  end

  // staged lanes packed to the front, in lane order
  always_comb begin
    pushed        = '0;
    packed_header = '0;
    for (int lane = 0; lane < QUEUE_LANES; lane++) begin
      if (staged_push[lane]) begin
        packed_header[pushed[1:0]] = lane_header[lane];
      end
      pushed = pushed + 3'(staged_push[lane]);
    end
  end

  assign staged = pushed;

  r2c_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (|staged_push),
    .scan_en   (scan_en),
    .gated_clk (queue_clock)
  );

  // entries are qualified by the count and need no reset
  always_ff @(posedge queue_clock) begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      logic [4:0] offset;
      offset = 5'(entry) - queue_tail;
      if (offset < 5'(pushed)) begin
        queue_entry[entry] <= packed_header[offset[1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      queue_head <= queue_head + 5'(queue_pop);
      queue_tail <= queue_tail + 5'(pushed);
      queue_used <= queue_used + 6'(pushed) - 6'(queue_pop);
    end
  end

  assign queue_valid = queue_used != 6'd0;
  assign queue_block = queue_entry[queue_head].block;
  assign queue_count = queue_entry[queue_head].count;
  assign queue_tid   = queue_entry[queue_head].tid;
  assign queue_user  = queue_entry[queue_head].user;

  // ==========================================================================
  // Hold
  // ==========================================================================
  assign buffer_hold = |full || queue_used + 6'(staged) > 6'(QUEUE - QUEUE_LANES);

  // ==========================================================================
  // Invariants
  // ==========================================================================
  closed_bound: assert property (@(posedge clk) disable iff (!rst_n)
    queue_used <= 6'(QUEUE));

  pop_nonempty: assert property (@(posedge clk) disable iff (!rst_n)
    queue_pop |-> queue_valid);

  grant_requested: assert property (@(posedge clk) disable iff (!rst_n)
    read_grant |-> read_request);

endmodule
