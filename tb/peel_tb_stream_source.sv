// Sample stream source with a checker of which beats the block stores.
module peel_tb_stream_source (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output int           errors
);

  localparam int BEATS = 512;
  localparam int LINE_RATE = 36;

  localparam int IDLE = 0;
  localparam int LINE = 1;        // one beat every 36 cycles
  localparam int FULL = 2;        // a beat in every cycle
  localparam int GAPS = 3;        // random gaps, a beat in one cycle of five on average

  localparam int ARMED_OFF = 0;
  localparam int ARMED_FILE = 1;  // stored beats must be the capture file in order
  localparam int ARMED_ANY = 2;   // stored beats are junk, offered after the command

  logic [127:0] capture_beats [BEATS];

  // SETTINGS
  int junk_mode = IDLE;
  int capture_mode = FULL;
  logic ignore = 1'b0;             // captures of an unknown state: tready protocol only

  // STATE
  int edge_index = 0;
  int low_edges = 0;
  int high_edges = 0;
  logic seen_reset = 1'b0;
  logic forbidden;
  logic quiet;

  logic offer_valid = 1'b0;
  logic [127:0] offer_data = '0;
  logic offer_file = 1'b0;
  int offer_edge = 0;
  int offer_sequence = 0;
  int cycles_since_offer = 0;

  logic capture_active = 1'b0;     // file beats still to offer
  int capture_index = 0;
  int armed = ARMED_OFF;
  int armed_edge = 0;
  int stored_count = 0;
  logic capture_complete = 1'b0;
  logic capture_aborted = 1'b0;

  logic last_transfer = 1'b0;
  logic [127:0] last_data = '0;
  logic last_file = 1'b0;
  int last_offer_edge = 0;
  int last_sequence = 0;
  int last_stored_sequence = 0;

  int transfers = 0;
  int discarded = 0;

  initial begin
    errors = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      capture_beats[beat] = '0;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns stream: %s", $realtime, message);
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic gap_elapsed(input int mode);
    case (mode)
      LINE: return cycles_since_offer >= LINE_RATE;
      FULL: return 1'b1;
      GAPS: return ($urandom % 5) == 0;
      default: return 1'b0;
    endcase
  endfunction

  // STORED BEAT
  task automatic check_stored();
    if (ignore) begin
      stored_count = stored_count + 1;
      return;
    end
    if (armed == ARMED_OFF) begin
      fail($sformatf("beat stored outside a capture (offered at edge %0d)", last_offer_edge));
    end else if (armed == ARMED_FILE) begin
      if (!last_file) begin
        fail($sformatf("capture stored a beat that is not from the capture file as beat %0d", stored_count));
      end else if (last_data != capture_beats[stored_count]) begin
        fail($sformatf("stored beat %0d is 0x%032h, expected 0x%032h", stored_count, last_data,
                       capture_beats[stored_count]));
      end
    end else begin
      if (last_offer_edge <= armed_edge) begin
        fail($sformatf("beat offered at edge %0d, before the CAPTURE command at edge %0d, was stored", last_offer_edge,
                       armed_edge));
      end
      if (stored_count > 0 && last_sequence != last_stored_sequence + 1) begin
        fail($sformatf("capture skipped accepted beats between stored beats %0d and %0d", stored_count - 1,
                       stored_count));
      end
    end
    last_stored_sequence = last_sequence;
    stored_count = stored_count + 1;
    if (stored_count == BEATS && armed != ARMED_OFF) begin
      armed = ARMED_OFF;
      capture_complete = 1'b1;
    end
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
      end
    end else begin
      high_edges = high_edges + 1;
      low_edges = 0;
    end
    forbidden = low_edges >= 4 || (seen_reset && high_edges >= 1 && high_edges <= 2);
    quiet = !seen_reset || low_edges >= 1 || high_edges <= 4;

    transfer = s_axis_tvalid && s_axis_tready;

    // reset window
    if (seen_reset && forbidden && s_axis_tready) begin
      fail("s_axis_tready high while the core reset is in force");
    end
    if (seen_reset && high_edges == 4 && !s_axis_tready) begin
      fail("s_axis_tready still low on the fourth edge after the core reset");
    end

    // stored beats show as tready low in the next cycle
    if (!quiet) begin
      if (!s_axis_tready) begin
        if (!last_transfer) begin
          fail("s_axis_tready low although no beat was stored in the cycle before");
        end else begin
          check_stored();
        end
      end else if (last_transfer && !ignore) begin
        if (armed == ARMED_FILE && last_file) begin
          fail($sformatf("capture beat %0d was accepted but not stored", stored_count));
        end else if (armed == ARMED_ANY && stored_count > 0) begin
          fail($sformatf("beat accepted but not stored after %0d stored beats of a capture", stored_count));
        end else begin
          discarded = discarded + 1;
        end
      end
    end

    // A core reset ends the capture, and the beat on offer stays until it is accepted.
    if (low_edges >= 1 && armed != ARMED_OFF) begin
      armed = ARMED_OFF;
      capture_aborted = 1'b1;
    end
    if (low_edges >= 1 && capture_active) begin
      capture_active = 1'b0;
      capture_aborted = 1'b1;
    end

    last_transfer = transfer;
    last_data = s_axis_tdata;
    last_file = offer_file;
    last_offer_edge = offer_edge;
    last_sequence = offer_sequence;

    // next beat
    cycles_since_offer = cycles_since_offer + 1;
    if (transfer) begin
      transfers = transfers + 1;
      offer_valid = 1'b0;
    end
    if (!offer_valid) begin
      if (capture_active && capture_index < BEATS) begin
        if (gap_elapsed(capture_mode)) begin
          offer_valid = 1'b1;
          offer_data = capture_beats[capture_index];
          offer_file = 1'b1;
          capture_index = capture_index + 1;
          if (capture_index == BEATS) begin
            capture_active = 1'b0;
          end
        end
      end else if (junk_mode != IDLE && gap_elapsed(junk_mode)) begin
        offer_valid = 1'b1;
        offer_data = random_beat();
        offer_file = 1'b0;
      end
      if (offer_valid) begin
        offer_edge = edge_index;
        offer_sequence = offer_sequence + 1;
        cycles_since_offer = 0;
      end
    end
    s_axis_tvalid <= offer_valid;
    s_axis_tdata <= offer_valid ? offer_data : random_beat();
  end

  // TEST TASKS
  task automatic load(input string path);
    capture_beats[BEATS - 1] = 128'h5A5A_0001_5A5A_0001_5A5A_0001_5A5A_0001;
    capture_beats[0] = 128'h5A5A_0002_5A5A_0002_5A5A_0002_5A5A_0002;
    $readmemh(path, capture_beats);
    if (capture_beats[BEATS - 1] == 128'h5A5A_0001_5A5A_0001_5A5A_0001_5A5A_0001 ||
        capture_beats[0] == 128'h5A5A_0002_5A5A_0002_5A5A_0002_5A5A_0002) begin
      fail($sformatf("capture file %s is missing or short", path));
    end
  endtask

  // Junk stops after its last beat is accepted, which outside a capture takes one cycle.
  task automatic stop_junk();
    int cycles;
    junk_mode = IDLE;
    cycles = 0;
    while ((offer_valid || s_axis_tvalid) && cycles < 200) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (offer_valid || s_axis_tvalid) begin
      fail("a beat offered outside a capture was not accepted within 200 cycles");
    end
  endtask

  task automatic arm_file();
    armed = ARMED_FILE;
    stored_count = 0;
    capture_complete = 1'b0;
    capture_aborted = 1'b0;
  endtask

  task automatic arm_any();
    armed = ARMED_ANY;
    armed_edge = edge_index;
    stored_count = 0;
    capture_complete = 1'b0;
    capture_aborted = 1'b0;
  endtask

  task automatic disarm();
    armed = ARMED_OFF;
  endtask

  task automatic send_capture(input int mode);
    capture_mode = mode;
    capture_index = 0;
    capture_active = 1'b1;
  endtask

  task automatic wait_capture(input int limit, output logic complete);
    int cycles;
    cycles = 0;
    while (!capture_complete && !capture_aborted && cycles < limit) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    complete = capture_complete;
    if (!capture_complete && !capture_aborted) begin
      fail($sformatf("capture not complete after %0d cycles: %0d beats stored", limit, stored_count));
    end
  endtask

endmodule
