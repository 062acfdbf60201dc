// Wickham-FSA tile: resolves one pixel pair per cycle from the region table and four texel banks.
module wfsa_tile
  import wfsa_tile_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         tile_rst_n,
  input  logic         job_valid,
  input  logic [24:0]  job_data,
  output logic         job_credit,
  input  logic         rgn_valid,
  input  logic [3:0]   rgn_addr,
  input  logic [63:0]  rgn_data,
  output logic [3:0]   bank_ren,
  output logic [27:0]  bank_raddr,
  input  logic [255:0] bank_rdata,
  output logic         pair_valid,
  output logic [59:0]  pair_data,
  input  logic         pair_pop,
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_rd,
  input  logic [6:0]   bist_addr,
  input  logic         bist_expect,
  output logic [3:0]   bist_fail,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int OUT_DEPTH = 20;
  localparam int PAIR_W    = 30 * LANES;

  // The lane count is fixed at 2. Lane 0 resolves pixel x and lane 1 pixel
  // x + 1 of each pair; a tile with one lane would need two passes a pair
  // and a pair register before the output queue, and none is built.
  if (LANES != 2) begin : g_lanes_fixed
    $fatal(1, "wfsa_tile: LANES = %0d is not supported; the lane count is fixed at 2", LANES);
  end

  logic                        rst_n;
  logic                        job_valid_q;
  logic [24:0]                 job_data_q;
  logic                        rgn_valid_q;
  logic [3:0]                  rgn_addr_q;
  logic [63:0]                 rgn_data_q;
  logic                        pair_pop_q;
  logic                        bist_en_q;
  logic                        bist_clear_q;
  logic                        bist_rd_q;
  logic [6:0]                  bist_addr_q;
  logic                        bist_expect_q;

  logic [7:0][8:0]             x_lo;
  logic [7:0][8:0]             x_hi;
  logic [7:0][11:0]            y0;
  logic [7:0][2:0]             band_l;
  logic [7:0][2:0]             band_r;
  logic [7:0][3:0]             win;
  logic [7:0][14:0]            u0;
  logic [7:0][10:0]            v0;
  logic [7:0][10:0]            su;
  logic [7:0][10:0]            sv;

  logic                        queue_empty;
  logic                        pair_sent;
  logic                        s0_valid;
  logic                        s0_blank;
  logic [11:0]                 s0_y;
  logic [11:0]                 s0_x;
  logic                        s0_tag;
  logic                        s1_valid;
  logic                        s1_read;
  logic                        s1_tag;
  logic [11:0]                 s1_x;
  logic [11:0]                 s1_limit;
  logic                        s1_side;
  logic [LANES-1:0][2:0]       s1_weight;
  region_t                     s1_own;
  region_t                     s1_neighbour;
  logic                        s2_valid;
  logic                        s2_tag;
  logic [4:0]                  own_u_high;
  logic [LANES-1:0][9:0]       own_u_lane;
  logic [10:0]                 own_v;
  logic [3:0]                  own_win;
  logic [4:0]                  neighbour_u_high;
  logic [LANES-1:0][9:0]       neighbour_u_lane;
  logic [10:0]                 neighbour_v;
  logic [3:0]                  neighbour_win;
  logic                        primary;
  logic                        second;
  logic                        s5_valid;
  logic                        s5_second;
  logic                        s5_paired;
  logic                        s5_check;
  logic                        s5_expect;
  logic [LANES-1:0][2:0]       s5_weight;
  logic [LANES-1:0][3:0]       s5_pick0;
  logic [LANES-1:0][3:0]       s5_pick1;
  logic [LANES-1:0][7:0]       s5_frac_u;
  logic [7:0]                  s5_frac_v;
  logic                        s5_row0;
  logic                        s5_row1;
  logic                        s8_valid;
  logic                        s8_second;
  logic                        s8_paired;
  logic [LANES-1:0][2:0]       s8_weight;
  logic [LANES-1:0][7:0]       s8_frac_u;
  logic [7:0]                  s8_frac_v;
  logic [LANES-1:0][2:0][9:0]  s8_base;
  logic [LANES-1:0][2:0][10:0] s8_du;
  logic [LANES-1:0][2:0][10:0] s8_dv;
  logic [LANES-1:0][2:0][11:0] s8_duv;
  logic [LANES-1:0][2:0]       s9_weight;
  logic [LANES-1:0][2:0]       s10_weight;
  logic [LANES-1:0][2:0]       s11_weight;
  logic                        s9_valid;
  logic                        s9_second;
  logic                        s9_paired;
  logic                        s10_valid;
  logic                        s10_second;
  logic                        s10_paired;
  logic                        s11_valid;
  logic                        s11_second;
  logic                        s11_paired;
  logic [PAIR_W-1:0]           s11_pixel;
  logic                        s13_valid;
  logic [PAIR_W-1:0]           s13_pair;
  logic [PAIR_W-1:0]           pair_out;

  // PORT REGISTERS
  always_ff @(posedge core_clk) begin
    rst_n <= tile_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_valid_q  <= 1'b0;
      rgn_valid_q  <= 1'b0;
      pair_pop_q   <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_rd_q    <= 1'b0;
    end else begin
      job_valid_q  <= job_valid;
      rgn_valid_q  <= rgn_valid;
      pair_pop_q   <= pair_pop;
      bist_en_q    <= bist_en;
      bist_clear_q <= bist_clear;
      bist_rd_q    <= bist_rd;
    end
  end

  always_ff @(posedge core_clk) begin
    job_data_q    <= job_data;
    rgn_addr_q    <= rgn_addr;
    rgn_data_q    <= rgn_data;
    bist_addr_q   <= bist_addr;
    bist_expect_q <= bist_expect;
  end

  // REGION TABLE
  wfsa_tile_table u_table (
    .clk     (core_clk),
    .scan_en (scan_en),
    .write   (rgn_valid_q),
    .addr    (rgn_addr_q),
    .data    (rgn_data_q),
    .x_lo    (x_lo),
    .x_hi    (x_hi),
    .y0      (y0),
    .band_l  (band_l),
    .band_r  (band_r),
    .win     (win),
    .u0      (u0),
    .v0      (v0),
    .su      (su),
    .sv      (sv)
  );

  // INPUT QUEUE
  wfsa_tile_inq #(
    .LANES     (LANES),
    .OUT_DEPTH (OUT_DEPTH)
  ) u_inq (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .job_valid  (job_valid_q),
    .job_data   (job_data_q),
    .x_lo       (x_lo),
    .x_hi       (x_hi),
    .band_l     (band_l),
    .band_r     (band_r),
    .pair_sent  (pair_sent),
    .job_credit (job_credit),
    .empty      (queue_empty),
    .s0_valid   (s0_valid),
    .s0_blank   (s0_blank),
    .s0_y       (s0_y),
    .s0_x       (s0_x),
    .s0_tag     (s0_tag)
  );

  // REGION SELECT
  wfsa_tile_select #(
    .LANES (LANES)
  ) u_select (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .s0_valid     (s0_valid),
    .s0_blank     (s0_blank),
    .s0_y         (s0_y),
    .s0_x         (s0_x),
    .s0_tag       (s0_tag),
    .x_lo         (x_lo),
    .x_hi         (x_hi),
    .y0           (y0),
    .band_l       (band_l),
    .band_r       (band_r),
    .win          (win),
    .u0           (u0),
    .v0           (v0),
    .su           (su),
    .sv           (sv),
    .s1_valid     (s1_valid),
    .s1_read      (s1_read),
    .s1_tag       (s1_tag),
    .s1_x         (s1_x),
    .s1_limit     (s1_limit),
    .s1_side      (s1_side),
    .s1_weight    (s1_weight),
    .s1_own       (s1_own),
    .s1_neighbour (s1_neighbour)
  );

  // TRANSFORM
  // The neighbour registers load only for tagged jobs, so they toggle near
  // region edges alone.
  wfsa_tile_xform #(
    .LANES (LANES)
  ) u_xform_own (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .load2     (s1_valid),
    .load3     (s2_valid),
    .region    (s1_own),
    .s3_u_high (own_u_high),
    .s3_u_lane (own_u_lane),
    .s3_v      (own_v),
    .s3_win    (own_win)
  );

  wfsa_tile_xform #(
    .LANES (LANES)
  ) u_xform_neighbour (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .load2     (s1_valid && s1_tag),
    .load3     (s2_valid && s2_tag),
    .region    (s1_neighbour),
    .s3_u_high (neighbour_u_high),
    .s3_u_lane (neighbour_u_lane),
    .s3_v      (neighbour_v),
    .s3_win    (neighbour_win)
  );

  // ISSUE
  wfsa_tile_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .s1_valid         (s1_valid),
    .s1_read          (s1_read),
    .s1_tag           (s1_tag),
    .s1_x             (s1_x),
    .s1_limit         (s1_limit),
    .s1_side          (s1_side),
    .s1_weight        (s1_weight),
    .s2_valid         (s2_valid),
    .s2_tag           (s2_tag),
    .own_u_high       (own_u_high),
    .own_u_lane       (own_u_lane),
    .own_v            (own_v),
    .own_win          (own_win),
    .neighbour_u_high (neighbour_u_high),
    .neighbour_u_lane (neighbour_u_lane),
    .neighbour_v      (neighbour_v),
    .neighbour_win    (neighbour_win),
    .bist_en          (bist_en_q),
    .bist_rd          (bist_rd_q),
    .bist_addr        (bist_addr_q),
    .bist_expect      (bist_expect_q),
    .bank_ren         (bank_ren),
    .bank_raddr       (bank_raddr),
    .primary          (primary),
    .second           (second),
    .s5_valid         (s5_valid),
    .s5_second        (s5_second),
    .s5_paired        (s5_paired),
    .s5_check         (s5_check),
    .s5_expect        (s5_expect),
    .s5_weight        (s5_weight),
    .s5_pick0         (s5_pick0),
    .s5_pick1         (s5_pick1),
    .s5_frac_u        (s5_frac_u),
    .s5_frac_v        (s5_frac_v),
    .s5_row0          (s5_row0),
    .s5_row1          (s5_row1)
  );

  // TEXEL SELECT
  wfsa_tile_texel #(
    .LANES (LANES)
  ) u_texel (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .s5_valid   (s5_valid),
    .s5_second  (s5_second),
    .s5_paired  (s5_paired),
    .s5_read    (bank_ren[0]),
    .s5_check   (s5_check),
    .s5_expect  (s5_expect),
    .s5_weight  (s5_weight),
    .s5_pick0   (s5_pick0),
    .s5_pick1   (s5_pick1),
    .s5_frac_u  (s5_frac_u),
    .s5_frac_v  (s5_frac_v),
    .s5_row0    (s5_row0),
    .s5_row1    (s5_row1),
    .bank_rdata (bank_rdata),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail),
    .s8_valid   (s8_valid),
    .s8_second  (s8_second),
    .s8_paired  (s8_paired),
    .s8_weight  (s8_weight),
    .s8_frac_u  (s8_frac_u),
    .s8_frac_v  (s8_frac_v),
    .s8_base    (s8_base),
    .s8_du      (s8_du),
    .s8_dv      (s8_dv),
    .s8_duv   (s8_duv)
  );

  // FILTER
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wfsa_tile_filter u_filter (
      .clk       (core_clk),
      .scan_en   (scan_en),
      .load9     (s8_valid),
      .load10    (s9_valid),
      .load11    (s10_valid),
      .base      (s8_base[l]),
      .du        (s8_du[l]),
      .dv        (s8_dv[l]),
      .duv     (s8_duv[l]),
      .frac_u    (s8_frac_u[l]),
      .frac_v    (s8_frac_v),
      .s11_pixel (s11_pixel[30 * l +: 30])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s9_valid   <= 1'b0;
      s9_second  <= 1'b0;
      s9_paired  <= 1'b0;
      s10_valid  <= 1'b0;
      s10_second <= 1'b0;
      s10_paired <= 1'b0;
      s11_valid  <= 1'b0;
      s11_second <= 1'b0;
      s11_paired <= 1'b0;
    end else begin
      s9_valid   <= s8_valid;
      s9_second  <= s8_second;
      s9_paired  <= s8_paired;
      s10_valid  <= s9_valid;
      s10_second <= s9_second;
      s10_paired <= s9_paired;
      s11_valid  <= s10_valid;
      s11_second <= s10_second;
      s11_paired <= s10_paired;
    end
  end

  // Only the neighbour fetch of a pair needs its weights, and those are few bits.
  always_ff @(posedge core_clk) begin
    s9_weight  <= s8_weight;
    s10_weight <= s9_weight;
    s11_weight <= s10_weight;
  end

  // BLEND
  wfsa_tile_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .s11_valid  (s11_valid),
    .s11_second (s11_second),
    .s11_paired (s11_paired),
    .s11_weight (s11_weight),
    .s11_pixel  (s11_pixel),
    .s13_valid  (s13_valid),
    .s13_pair   (s13_pair)
  );

  // OUTPUT QUEUE
  wfsa_tile_outq #(
    .PAIR_W (PAIR_W),
    .DEPTH  (OUT_DEPTH)
  ) u_outq (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .in_valid   (s13_valid),
    .in_pair    (s13_pair),
    .pair_pop   (pair_pop_q),
    .pair_sent  (pair_sent),
    .pair_valid (pair_valid),
    .pair_data  (pair_out)
  );

  assign pair_data = 60'(pair_out);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CHECKS
  // A random start state can hold any value until the reset has reached this
  // register, so the checks wait for the first cycle in reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // A table loaded from descriptor words that were never written holds unknown
  // values in four-state simulation, so the bound checks skip them.
  always_ff @(posedge core_clk) begin
    if (reset_seen && rst_n) begin
      assert (!(rgn_valid_q && (!queue_empty || s0_valid || s1_valid)))
        else $error("region table written while a job is queued or in region select");
      assert (!(rgn_valid_q && !rgn_addr_q[0] && !$isunknown(rgn_data_q[41:36]) && (rgn_data_q[38:36] > 3'd4 || rgn_data_q[41:39] > 3'd4)))
        else $error("region word %0d has a band wider than 4", rgn_addr_q);
      assert (!(rgn_valid_q && rgn_addr_q[0] && !$isunknown(rgn_data_q[63:40]) && (rgn_data_q[51:40] > 12'h400 || rgn_data_q[63:52] > 12'h400)))
        else $error("region word %0d has a scale above 1.0", rgn_addr_q);
    end
    // A job reaches issue 4 cycles after stage 0, and its pair reaches the output
    // queue 10 cycles later, or 11 after a second fetch.
    if (reset_seen && rst_n && $past(rst_n, 4)) begin
      assert (primary == $past(s0_valid, 4))
        else $error("job did not reach issue 4 cycles after stage 0");
    end
    if (reset_seen && rst_n && $past(rst_n, 10)) begin
      assert (s13_valid == (($past(primary, 9) && !$past(second, 9)) || $past(second, 10)))
        else $error("pair did not reach the output queue 14 cycles after stage 0, or 15 with a second fetch");
    end
  end

endmodule
