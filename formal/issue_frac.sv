module miter (
  input  logic         core_clk,
  input  logic         tile_rst_n,
  input  logic         job_valid,
  input  logic [24:0]  job_data,
  input  logic         rgn_valid,
  input  logic [3:0]   rgn_addr,
  input  logic [63:0]  rgn_data,
  input  logic [255:0] bank_rdata,
  input  logic         pair_pop,
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_rd,
  input  logic [6:0]   bist_addr,
  input  logic         bist_expect,
  input  logic [3:0]   scan_in
);

  wire        job_credit [2];
  wire [3:0]  bank_ren [2];
  wire [27:0] bank_raddr [2];
  wire        pair_valid [2];
  wire [59:0] pair_data [2];
  wire [3:0]  bist_fail [2];
  wire [3:0]  scan_out [2];

  // Stages behind the changed fraction
  wire [7:0]  s5_frac_v [2];
  wire [7:0]  s5_pick0 [2];
  wire [7:0]  s5_pick1 [2];
  wire [47:0] s6_side [2];
  wire [47:0] s7_side [2];
  wire [7:0]  s8_frac_v [2];
  wire [59:0] s8_base [2];
  wire [65:0] s8_du [2];
  wire [65:0] s8_dv [2];
  wire [71:0] s8_duv [2];
  wire [7:0]  s9_frac_v_0 [2];
  wire [7:0]  s9_frac_v_1 [2];
  wire [56:0] s9_dh_0 [2];
  wire [56:0] s9_dh_1 [2];
  wire [56:0] s10_product_0 [2];
  wire [56:0] s10_product_1 [2];
  wire [59:0] s11_pixel [2];

  // The interface holds scan_en low in functional operation, and the scan
  // inputs reach no register before the chains are stitched.
  gold_tile gold (
    .core_clk, .tile_rst_n, .job_valid, .job_data, .rgn_valid, .rgn_addr, .rgn_data,
    .bank_rdata, .pair_pop, .bist_en, .bist_clear, .bist_rd, .bist_addr, .bist_expect,
    .scan_en (1'b0), .scan_in,
    .job_credit (job_credit[0]), .bank_ren (bank_ren[0]), .bank_raddr (bank_raddr[0]),
    .pair_valid (pair_valid[0]), .pair_data (pair_data[0]), .bist_fail (bist_fail[0]),
    .scan_out (scan_out[0]),
    .s5_frac_v (s5_frac_v[0]), .s5_pick0 (s5_pick0[0]), .s5_pick1 (s5_pick1[0]),
    .\u_texel.s6_side (s6_side[0]), .\u_texel.s7_side (s7_side[0]),
    .s8_frac_v (s8_frac_v[0]), .s8_base (s8_base[0]), .s8_du (s8_du[0]), .s8_dv (s8_dv[0]),
    .s8_duv (s8_duv[0]),
    .\g_lane[0].u_filter.s9_frac_v (s9_frac_v_0[0]), .\g_lane[1].u_filter.s9_frac_v (s9_frac_v_1[0]),
    .\g_lane[0].u_filter.s9_dh (s9_dh_0[0]), .\g_lane[1].u_filter.s9_dh (s9_dh_1[0]),
    .\g_lane[0].u_filter.s10_product (s10_product_0[0]),
    .\g_lane[1].u_filter.s10_product (s10_product_1[0]),
    .s11_pixel (s11_pixel[0])
  );

  gate_tile gate (
    .core_clk, .tile_rst_n, .job_valid, .job_data, .rgn_valid, .rgn_addr, .rgn_data,
    .bank_rdata, .pair_pop, .bist_en, .bist_clear, .bist_rd, .bist_addr, .bist_expect,
    .scan_en (1'b0), .scan_in,
    .job_credit (job_credit[1]), .bank_ren (bank_ren[1]), .bank_raddr (bank_raddr[1]),
    .pair_valid (pair_valid[1]), .pair_data (pair_data[1]), .bist_fail (bist_fail[1]),
    .scan_out (scan_out[1]),
    .s5_frac_v (s5_frac_v[1]), .s5_pick0 (s5_pick0[1]), .s5_pick1 (s5_pick1[1]),
    .\u_texel.s6_side (s6_side[1]), .\u_texel.s7_side (s7_side[1]),
    .s8_frac_v (s8_frac_v[1]), .s8_base (s8_base[1]), .s8_du (s8_du[1]), .s8_dv (s8_dv[1]),
    .s8_duv (s8_duv[1]),
    .\g_lane[0].u_filter.s9_frac_v (s9_frac_v_0[1]), .\g_lane[1].u_filter.s9_frac_v (s9_frac_v_1[1]),
    .\g_lane[0].u_filter.s9_dh (s9_dh_0[1]), .\g_lane[1].u_filter.s9_dh (s9_dh_1[1]),
    .\g_lane[0].u_filter.s10_product (s10_product_0[1]),
    .\g_lane[1].u_filter.s10_product (s10_product_1[1]),
    .s11_pixel (s11_pixel[1])
  );

  // TILE OUTPUTS
  always @* begin
    assert (job_credit[0] == job_credit[1]);
    assert (bank_ren[0] == bank_ren[1]);
    assert (bank_raddr[0] == bank_raddr[1]);
    assert (pair_valid[0] == pair_valid[1]);
    assert (pair_data[0] == pair_data[1]);
    assert (bist_fail[0] == bist_fail[1]);
    assert (scan_out[0] == scan_out[1]);
  end

  // STAGE LEMMAS
  // A fraction may differ only in a stage whose texel picks are zero, so
  // the texel differences that it multiplies are zero.
  always @* begin
    assert (s5_frac_v[0] == s5_frac_v[1] || (s5_pick0[0] == '0 && s5_pick1[0] == '0));
    assert (s6_side[0][9:2] == s6_side[1][9:2] || s6_side[0][41:26] == '0);
    assert (s7_side[0][9:2] == s7_side[1][9:2] || s7_side[0][41:26] == '0);
    assert (s8_frac_v[0] == s8_frac_v[1]
            || (s8_base[0] == '0 && s8_du[0] == '0 && s8_dv[0] == '0 && s8_duv[0] == '0));
    assert (s9_frac_v_0[0] == s9_frac_v_0[1] || s9_dh_0[0] == '0);
    assert (s9_frac_v_1[0] == s9_frac_v_1[1] || s9_dh_1[0] == '0);
    assert (s10_product_0[0] == s10_product_0[1]);
    assert (s10_product_1[0] == s10_product_1[1]);
    assert (s11_pixel[0] == s11_pixel[1]);
  end

endmodule
