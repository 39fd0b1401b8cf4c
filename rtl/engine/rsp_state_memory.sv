// Connection state and range memory with forwarding
// The state SRAM and one SRAM per range slot are read at C0 of a segment or read_state and
// written at C9 of a segment, or by setup at its C0. A read always wins, and a result that
// meets one waits a cycle in the forwarding register F, which holds the last result formed.
// A reader takes F at its C2 when F is live for its index (read_state also takes the result
// register at its C2), and setup or teardown kills F and an in-flight result of its index.
module rsp_state_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // segment stages
  input  logic        seg_c0,
  input  logic        seg_c1,
  input  logic [7:0]  seg_index,
  input  logic        last_in_flight,

  // command stages and register
  input  logic        cmd_c0,
  input  logic        cmd_c1,
  input  logic [2:0]  cmd_op,
  input  logic [7:0]  cmd_index,
  input  logic [2:0]  cmd_select,
  input  logic [55:0] cmd_data,

  // result register
  input  logic        c9_valid,
  input  logic [7:0]  c9_index,
  input  logic        c9_write,
  input  logic [63:0] c9_state_word,
  input  logic [rsp_pkg::RANGE_SLOTS-1:0][63:0] c9_range_word,

  // words toward the range unit, selected at C2 and held through C8
  output logic [63:0] state_word,
  output logic [rsp_pkg::RANGE_SLOTS-1:0][63:0] range_word,
  output logic        seg_set_up,

  // command results
  output logic        cmd_found,
  output logic [63:0] read_word
);

  localparam int RANGE_SLOTS = rsp_pkg::RANGE_SLOTS;

  // Command decode
  logic setup_c0;
  logic teardown_c0;
  logic read_state_c0;
  logic kill;

  assign setup_c0 = cmd_c0 & (cmd_op == rsp_pkg::OP_SETUP);
  assign teardown_c0 = cmd_c0 & (cmd_op == rsp_pkg::OP_TEARDOWN);
  assign read_state_c0 = cmd_c0 & (cmd_op == rsp_pkg::OP_READ_STATE);
  assign kill = setup_c0 | teardown_c0;

  // Set-up bits
  logic [255:0] set_up;
  logic [7:0]   lookup_index;
  logic         lookup_bit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (!rst_n) begin
        set_up[i] <= 1'b0;
      end
      else if (kill && (cmd_index == 8'(i))) begin
        set_up[i] <= setup_c0;
      end
    end
  end

  // Segments and commands never share a C0, so one lookup serves both.
  assign lookup_index = cmd_c0 ? cmd_index : seg_index;
  assign lookup_bit = set_up[lookup_index];

  always_ff @(posedge clk) begin
    if (seg_c0) begin
      seg_set_up <= lookup_bit;
    end
    if (cmd_c0) begin
      cmd_found <= lookup_bit;
    end
  end

  // Kill of the in-flight result
  logic inflight_killed;
  logic commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_killed <= 1'b0;
    end
    else if (kill && last_in_flight && (seg_index == cmd_index)) begin
      inflight_killed <= 1'b1;
    end
    else if (c9_valid) begin
      inflight_killed <= 1'b0;
    end
  end

  assign commit = c9_valid & c9_write & ~inflight_killed;

  // Forwarding register F and write buffer
  logic                         sram_read;
  logic                         f_live;
  logic                         f_pending;
  logic [7:0]                   f_index;
  logic [63:0]                  f_state_word;
  logic [RANGE_SLOTS-1:0][63:0] f_range_word;
  logic                         f_clk;
  logic                         f_hit;

  assign sram_read = seg_c0 | read_state_c0;
  assign f_hit = (f_index == cmd_index);

  rsp_clock_gate u_f_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(test_enable),
    .gated_clk(f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_index <= c9_index;
    f_state_word <= c9_state_word;
    f_range_word <= c9_range_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_live <= 1'b0;
      f_pending <= 1'b0;
    end
    else if (commit) begin
      f_live <= 1'b1;
      f_pending <= sram_read;
    end
    else if (kill && f_hit) begin
      f_live <= 1'b0;
      f_pending <= 1'b0;
    end
    else begin
      f_pending <= 1'b0;
    end
  end

  // SRAM access
  logic                         buffer_write;
  logic                         result_write;
  logic                         sram_write;
  logic [7:0]                   sram_address;
  logic [63:0]                  state_write_data;
  logic [RANGE_SLOTS-1:0][63:0] range_write_data;
  logic [63:0]                  sram_state_word;
  logic [RANGE_SLOTS-1:0][63:0] sram_range_word;

  assign buffer_write = f_pending & f_live;
  assign result_write = commit & ~sram_read;
  assign sram_write = setup_c0 | result_write | buffer_write;

  always_comb begin
    if (seg_c0) begin
      sram_address = seg_index;
    end
    else if (cmd_c0) begin
      sram_address = cmd_index;
    end
    else if (f_pending) begin
      sram_address = f_index;
    end
    else begin
      sram_address = c9_index;
    end
  end

  // Setup clears the range words too, so that the SRAMs hold no unknown word of a live
  // connection.
  always_comb begin
    if (setup_c0) begin
      state_write_data = {8'd0, cmd_data};
      range_write_data = '0;
    end
    else if (f_pending) begin
      state_write_data = f_state_word;
      range_write_data = f_range_word;
    end
    else begin
      state_write_data = c9_state_word;
      range_write_data = c9_range_word;
    end
  end

  rsp_sram_256x64 u_state_sram (
    .clk(clk),
    .read(sram_read),
    .write(sram_write),
    .address(sram_address),
    .write_data(state_write_data),
    .read_data(sram_state_word)
  );

  for (genvar k = 0; k < RANGE_SLOTS; k++) begin : g_range_sram
    rsp_sram_256x64 u_range_sram (
      .clk(clk),
      .read(sram_read),
      .write(sram_write),
      .address(sram_address),
      .write_data(range_write_data[k]),
      .read_data(sram_range_word[k])
    );
  end

  // Forwarding select, decided in C1 so that C2 sees only a registered select. F at C2 is
  // the result committed in C1 if there is one, else the present F.
  logic [7:0] reader_index;
  logic       forward_next;
  logic       forward_f;

  assign reader_index = cmd_c1 ? cmd_index : seg_index;

  always_comb begin
    if (commit) begin
      forward_next = (c9_index == reader_index);
    end
    else begin
      forward_next = f_live & (f_index == reader_index);
    end
  end

  always_ff @(posedge clk) begin
    if (seg_c1 || cmd_c1) begin
      forward_f <= forward_next;
    end
  end

  assign state_word = forward_f ? f_state_word : sram_state_word;
  assign range_word = forward_f ? f_range_word : sram_range_word;

  // read_state word at C2. A read_state issued 7 cycles after the last segment meets that
  // segment's result in the result register, which is newer than F.
  logic                         take_result;
  logic [58:0]                  read_state_word;
  logic [RANGE_SLOTS-1:0][63:0] read_range_word;
  logic [2:0]                   read_count;

  assign take_result = commit & (c9_index == cmd_index);
  assign read_state_word = take_result ? c9_state_word[58:0] : state_word[58:0];
  assign read_range_word = take_result ? c9_range_word : range_word;
  assign read_count = read_state_word[58:56];

  always_comb begin
    read_word = '0;
    if (cmd_select == 3'd0) begin
      read_word[58:0] = read_state_word;
    end
    for (int k = 0; k < RANGE_SLOTS; k++) begin
      if ((cmd_select == 3'(k + 1)) && (3'(k) < read_count)) begin
        read_word = read_range_word[k];
      end
    end
    if (!cmd_found) begin
      read_word = '0;
    end
  end

endmodule
