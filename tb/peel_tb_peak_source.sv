// Coarse peak source with checks of peak_ready.
module peel_tb_peak_source (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] peak_data,
  output logic        peak_valid,
  input  logic        peak_ready,
  output int          errors
);

  localparam int WORDS = 256;

  localparam int BACK_TO_BACK = 0;
  localparam int SPREAD = 1;         // a peak in one cycle of three on average

  logic [31:0] peak_words [WORDS];

  // SETTINGS
  logic expect_ready = 1'b0;   // no run: every peak must be taken at once
  logic expect_busy = 1'b0;    // run in progress: peak_ready must stay low
  int gap_mode = BACK_TO_BACK;

  // STATE
  int edge_index = 0;
  int low_edges = 0;
  int high_edges = 0;
  logic seen_reset = 1'b0;
  logic forbidden;

  int next_index = 0;
  int last_index = 0;
  logic offer_valid = 1'b0;
  int accepted = 0;
  int first_accept_high_edges = 0;   // edges after the last core reset at which the first peak was accepted
  logic accepted_since_reset = 1'b0;

  initial begin
    errors = 0;
    peak_valid = 1'b0;
    peak_data = '0;
    for (int index = 0; index < WORDS; index++) begin
      peak_words[index] = '0;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns peaks: %s", $realtime, message);
  endtask

  // EDGE PROCESS
  always @(posedge core_clk) begin
    logic transfer;
    edge_index = edge_index + 1;
    if (!core_rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      if (low_edges >= 4) begin
        seen_reset = 1'b1;
        accepted_since_reset = 1'b0;
      end
    end else begin
      high_edges = high_edges + 1;
      low_edges = 0;
    end
    forbidden = low_edges >= 4 || (seen_reset && high_edges >= 1 && high_edges <= 2);

    transfer = peak_valid && peak_ready;

    if (seen_reset && forbidden && peak_ready) begin
      fail("peak_ready high while the core reset is in force");
    end
    if (seen_reset && high_edges == 4 && !peak_ready) begin
      fail("peak_ready still low on the fourth edge after the core reset");
    end
    if (seen_reset && high_edges > 4 && low_edges == 0) begin
      if (expect_ready && !peak_ready) begin
        fail("peak_ready low while no run is in progress");
      end
      if (expect_busy && peak_ready) begin
        fail("peak_ready high during a run");
      end
    end

    if (transfer) begin
      accepted = accepted + 1;
      if (!accepted_since_reset && seen_reset) begin
        first_accept_high_edges = high_edges;
        accepted_since_reset = 1'b1;
      end
      offer_valid = 1'b0;
    end
    if (!offer_valid && next_index < last_index) begin
      if (gap_mode != SPREAD || ($urandom % 3) == 0) begin
        offer_valid = 1'b1;
        peak_data <= peak_words[next_index % WORDS];
        next_index = next_index + 1;
      end
    end
    if (!offer_valid) begin
      peak_data <= $urandom;
    end
    peak_valid <= offer_valid;
  end

  // TEST TASKS
  task automatic load(input string path, input int count);
    if (count > 0) begin
      peak_words[count - 1] = 32'h5A5A_0003;
      $readmemh(path, peak_words);
      if (peak_words[count - 1] == 32'h5A5A_0003) begin
        fail($sformatf("peak file %s is missing or shorter than %0d words", path, count));
      end
    end
  endtask

  task automatic offer(input int first, input int count, input int mode);
    gap_mode = mode;
    next_index = first;
    last_index = first + count;
  endtask

  task automatic wait_offered(input int limit, output logic done);
    int cycles;
    cycles = 0;
    while ((next_index < last_index || offer_valid || peak_valid) && cycles < limit) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    done = !(next_index < last_index || offer_valid || peak_valid);
  endtask

  function automatic logic idle();
    return !(next_index < last_index || offer_valid || peak_valid);
  endfunction

endmodule
