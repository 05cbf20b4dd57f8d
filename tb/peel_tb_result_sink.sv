// Sinks for the retune word and the candidate results, compared with the expected files.
module peel_tb_result_sink (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [95:0] cand_data,
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [31:0] retune_word,
  input  logic        retune_valid,
  output logic        retune_ready,
  output int          errors
);

  localparam int ENTRIES = 128;

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;       // ready in half the cycles
  localparam int STALLS = 2;       // long stalls with short bursts between them
  localparam int SPARSE = 3;       // ready in one cycle of five
  localparam int NEVER = 4;

  logic [95:0] expect_cand [ENTRIES];
  logic [31:0] expect_retune [4];

  // SETTINGS
  int cand_mode = ALWAYS;
  int retune_mode = ALWAYS;
  logic ignore = 1'b0;             // outputs of an unknown state: protocol only

  // STATE
  int edge_index = 0;
  int low_edges = 0;
  int high_edges = 0;
  logic seen_reset = 1'b0;
  logic forbidden;

  logic armed = 1'b0;
  int expected_count = 0;
  logic retune_seen = 1'b0;
  int cand_seen = 0;
  logic done = 1'b0;
  logic abandoned = 1'b0;
  int retune_edge = 0;
  int done_edge = 0;
  int total_retune = 0;
  int total_cand = 0;
  int ignored = 0;

  logic last_cand_valid = 1'b0;
  logic last_cand_ready = 1'b0;
  logic [95:0] last_cand_data = '0;
  logic last_retune_valid = 1'b0;
  logic last_retune_ready = 1'b0;
  logic [31:0] last_retune_word = '0;

  int cand_stall = 0;
  int retune_stall = 0;

  initial begin
    errors = 0;
    cand_ready = 1'b0;
    retune_ready = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      expect_cand[index] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      expect_retune[index] = '0;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns results: %s", $realtime, message);
  endtask

  // RESULT COMPARE
  task automatic compare_cand(input int index, input logic [95:0] got);
    logic [95:0] want;
    string differs;
    want = expect_cand[index];
    if (got == want) begin
      return;
    end
    differs = "";
    if (got[15:0] != want[15:0]) begin
      differs = {differs, $sformatf(" gscn %0d/%0d", want[15:0], got[15:0])};
    end
    if (got[45:16] != want[45:16]) begin
      differs = {differs, $sformatf(" residual %0d/%0d", $signed(want[45:16]), $signed(got[45:16]))};
    end
    if (got[62:46] != want[62:46]) begin
      differs = {differs, $sformatf(" weight %0d/%0d", want[62:46], got[62:46])};
    end
    if (got[73:63] != want[73:63]) begin
      differs = {differs, $sformatf(" bin %0d/%0d", $signed(want[73:63]), $signed(got[73:63]))};
    end
    if (got[94:74] != want[94:74]) begin
      differs = {differs, $sformatf(" offset %0d/%0d", $signed(want[94:74]), $signed(got[94:74]))};
    end
    if (got[95] != want[95]) begin
      differs = {differs, $sformatf(" no_peak %0d/%0d", want[95], got[95])};
    end
    fail($sformatf("candidate %0d differs (expected/got):%s; expected 0x%024h got 0x%024h", index, differs, want, got));
  endtask

  task automatic compare_retune(input logic [31:0] got);
    logic [31:0] want;
    want = expect_retune[0];
    if (got != want) begin
      fail($sformatf("retune word differs: expected slope %0d offset_only %0d no_fit %0d (0x%08h), got slope %0d offset_only %0d no_fit %0d (0x%08h)",
                     $signed(want[29:0]), want[30], want[31], want, $signed(got[29:0]), got[30], got[31], got));
    end
  endtask

  function automatic logic ready_pattern(input int mode, inout int stall);
    case (mode)
      ALWAYS: return 1'b1;
      RANDOM: return ($urandom % 2) == 0;
      SPARSE: return ($urandom % 5) == 0;
      STALLS: begin
        if (stall > 0) begin
          stall = stall - 1;
          return 1'b0;
        end
        if (($urandom % 24) == 0) begin
          stall = 200 + int'($urandom % 2800);
        end
        return 1'b1;
      end
      NEVER: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // EDGE PROCESS
  always @(posedge core_clk) begin
    logic cand_transfer;
    logic retune_transfer;
    edge_index = edge_index + 1;
    if (!core_rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      if (low_edges >= 4) begin
        seen_reset = 1'b1;
      end
    end else begin
      high_edges = high_edges + 1;
      low_edges = 0;
    end
    forbidden = low_edges >= 4 || (seen_reset && high_edges >= 1 && high_edges <= 2);

    cand_transfer = cand_valid && cand_ready;
    retune_transfer = retune_valid && retune_ready;

    if (seen_reset) begin
      if (forbidden && (cand_valid || retune_valid)) begin
        fail($sformatf("cand_valid %0d retune_valid %0d while the core reset is in force", cand_valid, retune_valid));
      end

      // Valid and data hold until the transfer, except where a reset ends the output.
      if (low_edges == 0 && high_edges > 2) begin
        if (last_cand_valid && !last_cand_ready && (!cand_valid || cand_data != last_cand_data)) begin
          fail("cand_valid or cand_data changed before the transfer");
        end
        if (last_retune_valid && !last_retune_ready && (!retune_valid || retune_word != last_retune_word)) begin
          fail("retune_valid or retune_word changed before the transfer");
        end
      end

      if (retune_transfer) begin
        total_retune = total_retune + 1;
        if (ignore) begin
          ignored = ignored + 1;
        end else if (!armed) begin
          fail($sformatf("retune word 0x%08h with no run in progress", retune_word));
        end else if (retune_seen) begin
          fail($sformatf("second retune word 0x%08h in one run", retune_word));
        end else begin
          compare_retune(retune_word);
          retune_seen = 1'b1;
          retune_edge = edge_index;
        end
      end

      if (cand_transfer) begin
        total_cand = total_cand + 1;
        if (ignore) begin
          ignored = ignored + 1;
        end else if (!armed) begin
          fail($sformatf("candidate result 0x%024h with no run in progress", cand_data));
        end else if (!retune_seen) begin
          fail("candidate result before the retune word");
        end else if (cand_seen >= expected_count) begin
          fail($sformatf("candidate result %0d beyond the %0d expected", cand_seen, expected_count));
        end else begin
          compare_cand(cand_seen, cand_data);
          cand_seen = cand_seen + 1;
        end
      end

      if (armed && !ignore && retune_seen && cand_seen == expected_count && !done) begin
        done = 1'b1;
        done_edge = edge_index;
        armed = 1'b0;
      end
    end

    // The output ends once the reset reaches the logic, and transfers before that still count.
    if (low_edges >= 4 && armed) begin
      armed = 1'b0;
      abandoned = 1'b1;
    end

    last_cand_valid = cand_valid;
    last_cand_ready = cand_ready;
    last_cand_data = cand_data;
    last_retune_valid = retune_valid;
    last_retune_ready = retune_ready;
    last_retune_word = retune_word;

    if (low_edges >= 1) begin
      cand_ready <= 1'($urandom);
      retune_ready <= 1'($urandom);
    end else begin
      cand_ready <= ready_pattern(cand_mode, cand_stall);
      retune_ready <= ready_pattern(retune_mode, retune_stall);
    end
  end

  // TEST TASKS
  task automatic load(input string directory, input int count);
    expected_count = count;
    expect_retune[3] = 32'h5A5A_0004;
    $readmemh({directory, "/expect_retune.hex"}, expect_retune);
    if (expect_retune[3] == 32'h5A5A_0004) begin
      fail($sformatf("%s/expect_retune.hex is missing or short", directory));
    end
    if (count > 0) begin
      expect_cand[count - 1] = 96'h5A5A_0005;
      $readmemh({directory, "/expect_cand.hex"}, expect_cand);
      if (expect_cand[count - 1] == 96'h5A5A_0005) begin
        fail($sformatf("%s/expect_cand.hex is missing or shorter than %0d results", directory, count));
      end
    end
  endtask

  task automatic arm();
    armed = 1'b1;
    retune_seen = 1'b0;
    cand_seen = 0;
    done = 1'b0;
    abandoned = 1'b0;
  endtask

  task automatic disarm();
    armed = 1'b0;
  endtask

  task automatic wait_done(input int limit, output logic complete);
    int cycles;
    cycles = 0;
    while (!done && !abandoned && cycles < limit) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    complete = done;
    if (!done && !abandoned) begin
      fail($sformatf("run output incomplete after %0d cycles: retune %0d, %0d of %0d results", limit, retune_seen,
                     cand_seen, expected_count));
    end
  endtask

endmodule
