// Back end: fine bins, peak interpolation, raster snap and regression.
module peel_back_end (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CANDIDATE
  input  logic        cand_start,
  input  logic        cand_buffer,
  input  logic        cand_side,
  input  logic [31:0] cand_word,

  // ZOOM BUFFER READ
  output logic        zoom_read_enable,
  output logic        zoom_read_buffer,
  output logic [5:0]  zoom_read_address,
  input  logic [63:0] zoom_read_data,

  // CONFIGURATION
  input  logic [39:0] config_lo,
  input  logic [39:0] config_origin,
  input  logic [29:0] config_step,
  input  logic [31:0] config_recip,

  // RESULT
  output logic        result_valid,
  output logic [15:0] result_gscn,
  output logic [29:0] result_residual,
  output logic [16:0] result_weight,
  output logic [20:0] result_offset,
  output logic        result_no_peak,

  // REGRESSION
  input  logic        pass_start,
  input  logic        solve_start,
  output logic        solve_done,
  output logic [29:0] fit_slope,
  output logic [31:0] fit_offset,
  output logic        fit_no_fit,
  output logic        fit_offset_only,

  // SECOND-PASS CORRECTION
  input  logic        correct_start,
  input  logic [31:0] correct_frequency,
  input  logic [29:0] correct_residual,
  output logic        correct_done,
  output logic [31:0] correct_word
);

  logic        bin_valid;
  logic [17:0] bin_x;
  logic [17:0] bin_y;
  logic        bin_side;
  logic [31:0] bin_word;
  logic        tail_side;
  logic [31:0] tail_word;
  logic        magnitude_valid;
  logic [16:0] magnitude;
  logic        peak_done;
  logic [21:0] frequency_x;

  // FINE BINS
  peel_fine_bin u_fine_bin (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cand_start        (cand_start),
    .cand_buffer       (cand_buffer),
    .cand_side         (cand_side),
    .cand_word         (cand_word),
    .zoom_read_enable  (zoom_read_enable),
    .zoom_read_buffer  (zoom_read_buffer),
    .zoom_read_address (zoom_read_address),
    .zoom_read_data    (zoom_read_data),
    .bin_valid         (bin_valid),
    .bin_x             (bin_x),
    .bin_y             (bin_y),
    .bin_side          (bin_side),
    .bin_word          (bin_word)
  );

  // The tail of a candidate runs while the next one is rotated, so its side
  // bit and word move along with the bins, on a clock that passes only those
  // edges.
  logic        tail_clk;

  peel_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (bin_valid) begin
      tail_side <= bin_side;
      tail_word <= bin_word;
    end
  end

  // MAGNITUDES
  peel_cordic_vector u_vector (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .load_valid      (bin_valid),
    .load_x          (bin_x),
    .load_y          (bin_y),
    .magnitude_valid (magnitude_valid),
    .magnitude       (magnitude)
  );

  // PEAK AND INTERPOLATION
  peel_peak_interp u_peak (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .magnitude_valid (magnitude_valid),
    .magnitude       (magnitude),
    .side            (tail_side),
    .done            (peak_done),
    .offset          (result_offset),
    .weight          (result_weight),
    .no_peak         (result_no_peak)
  );

  // RASTER SNAP
  peel_raster_snap u_snap (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (peak_done),
    .word          (tail_word),
    .offset        (result_offset),
    .config_lo     (config_lo),
    .config_origin (config_origin),
    .config_step   (config_step),
    .config_recip  (config_recip),
    .done          (result_valid),
    .gscn          (result_gscn),
    .residual      (result_residual),
    .frequency_x   (frequency_x)
  );

  // REGRESSION
  peel_regression u_regression (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .sample_valid      (result_valid),
    .sample_weight     (result_weight),
    .sample_x          (frequency_x),
    .sample_y          (result_residual),
    .pass_start        (pass_start),
    .solve_start       (solve_start),
    .solve_done        (solve_done),
    .fit_slope         (fit_slope),
    .fit_offset        (fit_offset),
    .fit_no_fit        (fit_no_fit),
    .fit_offset_only   (fit_offset_only),
    .correct_start     (correct_start),
    .correct_frequency (correct_frequency),
    .correct_residual  (correct_residual),
    .correct_done      (correct_done),
    .correct_word      (correct_word)
  );

endmodule
