// Register ring master that drives node 1 and checks every word that returns.
module peel_tb_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [47:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [47:0] ring_out_data,
  input  logic        ring_out_valid,
  output int          errors
);

  localparam logic [3:0] NODE = 4'd1;
  localparam int REGISTERS = 12;
  localparam int SLOTS = 256;

  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int DROPPED = 2;

  localparam int DATA_EXACT = 0;   // data field as sent, or the register value of a read
  localparam int DATA_MASKED = 1;  // read of a register the bench can't predict

  // WORD FIELDS
  function automatic logic [47:0] make_word(input logic [3:0] node, input logic write, input logic [7:0] address,
                                            input logic [31:0] data);
    return {node, 2'b00, 1'b0, write, address, data};
  endfunction

  function automatic int register_index(input logic [7:0] address);
    if (address < 8'h30 && address[1:0] == 2'b00) begin
      return int'(address[7:2]);
    end
    return -1;
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      1: return 32'h0000_0001;
      3: return 32'h0000_00FF;
      5: return 32'h0000_00FF;
      6: return 32'h3FFF_FFFF;
      8: return 32'h0007_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic register_writable(input int index);
    return index >= 1 && index <= 7;
  endfunction

  function automatic logic register_status(input int index);
    return index >= 8 && index <= 11;
  endfunction

  // WORDS IN FLIGHT
  typedef struct packed {
    logic [47:0] sent;
    logic [47:0] expected;
    logic [31:0] alternative;      // older register value, also accepted just after a write
    logic        alternative_valid;
    logic [1:0]  data_check;
    logic [31:0] data_mask;
    logic [1:0]  kind;
    int          sample_edge;
    int          slot;
  } flight_t;

  flight_t flight [$];

  // REQUESTS FROM THE TEST
  logic [47:0] request_word [$];
  int          request_slot [$];
  logic [47:0] returned_word [SLOTS];
  logic        returned_done [SLOTS];
  logic        returned_lost [SLOTS];
  int          next_slot = 0;
  int          pending_slot = -1;

  // REGISTER SHADOW
  logic [31:0] shadow [REGISTERS];
  logic [31:0] previous [REGISTERS];
  logic        known [REGISTERS];
  logic        previous_known [REGISTERS];
  int          written_edge [REGISTERS];

  // SETTINGS
  int traffic_percent = 0;          // background words for other nodes, served words, reads of unmapped addresses
  logic trace = 1'b0;

  // RESET WINDOW
  int edge_index = 0;
  int low_edges = 0;
  int high_edges = 0;
  logic seen_reset = 1'b0;
  int kind_now;
  logic valid_forbidden;

  int words_checked = 0;
  int words_dropped = 0;
  int served_reads = 0;
  int served_writes = 0;

  initial begin
    errors = 0;
    trace = $test$plusargs("ring_trace");
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      shadow[index] = '0;
      previous[index] = '0;
      known[index] = 1'b1;
      previous_known[index] = 1'b0;
      written_edge[index] = -100;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      returned_word[slot] = '0;
      returned_done[slot] = 1'b0;
      returned_lost[slot] = 1'b0;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns ring: %s", $realtime, message);
  endtask

  function automatic string describe(input logic [47:0] word);
    return $sformatf("node %0d %s addr 0x%02h served %0d rsv %0d data 0x%08h", word[47:44], word[40] ? "write" : "read",
                     word[39:32], word[41], word[43:42], word[31:0]);
  endfunction

  // EXPECTED WORD
  task automatic enter_flight(input logic [47:0] word, input int slot);
    flight_t entry;
    int index;
    entry.sent = word;
    entry.expected = word;
    entry.alternative = '0;
    entry.alternative_valid = 1'b0;
    entry.data_check = 2'(DATA_EXACT);
    entry.data_mask = '0;
    entry.kind = 2'(kind_now);
    entry.sample_edge = edge_index;
    entry.slot = slot;
    index = register_index(word[39:32]);

    if (word[47:44] == NODE && !word[41]) begin
      entry.expected[41] = 1'b1;
      if (word[40]) begin
        if (register_writable(index)) begin
          if (kind_now == REQUIRED) begin
            previous[index] = shadow[index];
            previous_known[index] = known[index];
            shadow[index] = word[31:0] & register_mask(index);
            known[index] = 1'b1;
            written_edge[index] = edge_index;
          end else if (kind_now == OPTIONAL) begin
            known[index] = 1'b0;
          end
        end
      end else begin
        if (index < 0 || index == 0) begin
          entry.expected[31:0] = '0;
        end else if (register_status(index)) begin
          entry.data_check = 2'(DATA_MASKED);
          entry.data_mask = ~register_mask(index);
        end else if (known[index] && kind_now == REQUIRED) begin
          entry.expected[31:0] = shadow[index];
          if (edge_index - written_edge[index] <= 2 && previous_known[index]) begin
            entry.alternative = previous[index];
            entry.alternative_valid = 1'b1;
          end
        end else begin
          entry.data_check = 2'(DATA_MASKED);
          entry.data_mask = ~register_mask(index);
        end
      end
    end
    flight.push_back(entry);
  endtask

  task automatic close_slot(input int slot, input logic [47:0] word, input logic lost);
    if (slot >= 0) begin
      returned_word[slot] = word;
      returned_lost[slot] = lost;
      returned_done[slot] = 1'b1;
    end
  endtask

  task automatic compare(input flight_t entry, input logic [47:0] word);
    logic data_ok;
    words_checked = words_checked + 1;
    if (entry.kind == 2'(DROPPED)) begin
      fail($sformatf("word that arrived during the ring reset was passed on: %s", describe(entry.sent)));
    end
    if (word[47:32] != entry.expected[47:32]) begin
      fail($sformatf("returned header differs: sent %s, expected %s, got %s", describe(entry.sent),
                     describe(entry.expected), describe(word)));
    end
    if (entry.data_check == 2'(DATA_MASKED)) begin
      data_ok = (word[31:0] & entry.data_mask) == '0;
    end else begin
      data_ok = word[31:0] == entry.expected[31:0] || (entry.alternative_valid && word[31:0] == entry.alternative);
    end
    if (entry.kind == 2'(OPTIONAL) && entry.sent[47:44] == NODE && !entry.sent[40]) begin
      data_ok = 1'b1;
    end
    if (!data_ok) begin
      fail($sformatf("returned data differs: sent %s, expected data 0x%08h, got %s", describe(entry.sent),
                     entry.expected[31:0], describe(word)));
    end
    if (entry.sent[47:44] == NODE && !entry.sent[41]) begin
      if (entry.sent[40]) begin
        served_writes = served_writes + 1;
      end else begin
        served_reads = served_reads + 1;
      end
    end
  endtask

  // BACKGROUND WORD
  function automatic logic [47:0] background_word();
    logic [47:0] word;
    int choice;
    word = 48'({$urandom, $urandom});
    word[39:32] = {word[39:34], 2'b00};
    choice = $urandom % 4;
    if (choice == 0) begin
      word[47:44] = NODE;
      word[41] = 1'b1;
    end else if (choice == 1) begin
      word[47:44] = NODE;
      word[41] = 1'b0;
      word[40] = 1'b0;
      word[39:32] = ($urandom % 2) == 0 ? 8'h00 : 8'(8'h30 + 4 * ($urandom % 52));
    end else begin
      while (word[47:44] == NODE) begin
        word[47:44] = 4'($urandom);
      end
    end
    return word;
  endfunction

  // EDGE PROCESS
  always @(posedge ring_clk) begin
    logic [47:0] next_word;
    logic next_valid;
    edge_index = edge_index + 1;

    if (!ring_rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      if (low_edges >= 4) begin
        seen_reset = 1'b1;
      end
    end else begin
      high_edges = high_edges + 1;
      low_edges = 0;
    end
    if (!ring_rst_n) begin
      kind_now = low_edges == 1 ? OPTIONAL : DROPPED;
    end else if (seen_reset && high_edges <= 2) begin
      kind_now = DROPPED;
    end else if (seen_reset && high_edges == 3) begin
      kind_now = OPTIONAL;
    end else begin
      kind_now = REQUIRED;
    end
    valid_forbidden = low_edges >= 4 || (seen_reset && high_edges >= 1 && high_edges <= 2);

    // Registers take their reset values once the node sees the reset.
    if (!ring_rst_n && low_edges == 2) begin
      for (int index = 0; index < REGISTERS; index++) begin
        shadow[index] = '0;
        known[index] = 1'b1;
        previous_known[index] = 1'b0;
        written_edge[index] = -100;
      end
    end

    // word sampled by the node at this edge
    if (ring_in_valid) begin
      enter_flight(ring_in_data, pending_slot);
    end

    // word returned from the edge two cycles before
    if (seen_reset || low_edges >= 4) begin
      if (valid_forbidden && ring_out_valid) begin
        fail("ring_out_valid high while the ring reset is in force");
      end
      while (flight.size() > 0 && flight[0].sample_edge < edge_index - 2) begin
        if (flight[0].kind == 2'(REQUIRED)) begin
          fail($sformatf("word never returned: %s", describe(flight[0].sent)));
        end
        words_dropped = words_dropped + 1;
        close_slot(flight[0].slot, '0, 1'b1);
        void'(flight.pop_front());
      end
      if (flight.size() > 0 && flight[0].sample_edge == edge_index - 2) begin
        if (ring_out_valid) begin
          compare(flight[0], ring_out_data);
          close_slot(flight[0].slot, ring_out_data, 1'b0);
        end else begin
          if (flight[0].kind == 2'(REQUIRED)) begin
            fail($sformatf("word missing two cycles after it arrived: %s", describe(flight[0].sent)));
          end
          words_dropped = words_dropped + 1;
          close_slot(flight[0].slot, '0, 1'b1);
        end
        void'(flight.pop_front());
      end else if (ring_out_valid && !valid_forbidden) begin
        fail($sformatf("word on ring_out that did not arrive two cycles before: %s", describe(ring_out_data)));
      end
    end else begin
      while (flight.size() > 0 && flight[0].sample_edge <= edge_index - 2) begin
        close_slot(flight[0].slot, ring_out_data, !ring_out_valid);
        void'(flight.pop_front());
      end
    end

    // next word
    next_valid = 1'b0;
    next_word = 48'({$urandom, $urandom});
    pending_slot = -1;
    if (request_word.size() > 0) begin
      next_word = request_word.pop_front();
      pending_slot = request_slot.pop_front();
      next_valid = 1'b1;
    end else if (traffic_percent > 0 && int'($urandom % 100) < traffic_percent) begin
      next_word = background_word();
      next_valid = 1'b1;
    end
    if (trace && next_valid) begin
      $display("ring %0.3f ns edge %0d send %s", $realtime, edge_index, describe(next_word));
    end
    ring_in_data <= next_word;
    ring_in_valid <= next_valid;
  end

  // ACCESS TASKS
  task automatic post(input logic [47:0] word, output int slot);
    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    returned_done[slot] = 1'b0;
    returned_lost[slot] = 1'b0;
    request_word.push_back(word);
    request_slot.push_back(slot);
  endtask

  task automatic collect(input int slot, output logic [47:0] word, output logic lost);
    int cycles;
    cycles = 0;
    while (!returned_done[slot] && cycles < 400) begin
      @(posedge ring_clk);
      cycles = cycles + 1;
    end
    if (!returned_done[slot]) begin
      fail("ring access did not complete within 400 ring cycles");
      word = '0;
      lost = 1'b1;
    end else begin
      word = returned_word[slot];
      lost = returned_lost[slot];
    end
  endtask

  task automatic transact(input logic [47:0] word, output logic [47:0] returned, output logic lost);
    int slot;
    post(word, slot);
    collect(slot, returned, lost);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] returned;
    logic lost;
    transact(make_word(NODE, 1'b1, address, data), returned, lost);
    if (lost) begin
      fail($sformatf("write to 0x%02h was dropped", address));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] returned;
    logic lost;
    transact(make_word(NODE, 1'b0, address, 32'($urandom)), returned, lost);
    if (lost) begin
      fail($sformatf("read of 0x%02h was dropped", address));
    end
    data = returned[31:0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((request_word.size() > 0 || flight.size() > 0) && cycles < 400) begin
      @(posedge ring_clk);
      cycles = cycles + 1;
    end
  endtask

endmodule
