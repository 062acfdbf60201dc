// Read ports of a tile's four buffers: a read loads the word that the port
// is given, and the output holds between reads.
module buffer_ports (
  input  logic         clk,
  input  logic [3:0]   read_en,
  input  logic [255:0] word,
  output logic [255:0] read_data
);

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (read_en[b])
        read_data[64 * b +: 64] <= word[64 * b +: 64];
  end

endmodule

module miter (
  input  logic         core_clk,
  input  logic         tile_rst_n,
  input  logic         job_valid,
  input  logic [24:0]  job_data,
  input  logic         rgn_valid,
  input  logic [3:0]   rgn_addr,
  input  logic [63:0]  rgn_data,
  input  logic [255:0] word,
  input  logic         pair_pop,
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_rd,
  input  logic [6:0]   bist_addr,
  input  logic         bist_expect,
  input  logic [3:0]   scan_in
);

  wire         job_credit [2];
  wire [3:0]   bank_ren [2];
  wire [27:0]  bank_raddr [2];
  wire [255:0] bank_rdata [2];
  wire         pair_valid [2];
  wire [59:0]  pair_data [2];
  wire [3:0]   bist_fail [2];
  wire [3:0]   scan_out [2];

  // Tile state for the environment and the lemmas
  wire         rst_n [2];
  wire         bist_en_q [2];
  wire         job_valid_q [2];
  wire         queue_empty [2];
  wire [4:0]   stage_valid [2];
  wire         s5_valid [2];
  wire         s5_check [2];
  wire [7:0]   s5_pick0 [2];
  wire [7:0]   s5_pick1 [2];
  wire         s6_valid [2];
  wire         s6_read [2];
  wire         s6_check [2];
  wire [47:0]  s6_side [2];
  wire         s7_valid [2];
  wire         s7_check [2];
  wire [47:0]  s7_side [2];
  wire [255:0] s7_rdata [2];
  wire [59:0]  s8_base [2];
  wire [65:0]  s8_du [2];
  wire [65:0]  s8_dv [2];
  wire [71:0]  s8_duv [2];

  // The interface holds scan_en low in functional operation, and the scan
  // inputs reach no register before the chains are stitched.
  gold_tile gold (
    .core_clk, .tile_rst_n, .job_valid, .job_data, .rgn_valid, .rgn_addr, .rgn_data,
    .bank_rdata (bank_rdata[0]), .pair_pop, .bist_en, .bist_clear, .bist_rd, .bist_addr,
    .bist_expect, .scan_en (1'b0), .scan_in,
    .job_credit (job_credit[0]), .bank_ren (bank_ren[0]), .bank_raddr (bank_raddr[0]),
    .pair_valid (pair_valid[0]), .pair_data (pair_data[0]), .bist_fail (bist_fail[0]),
    .scan_out (scan_out[0]),
    .rst_n (rst_n[0]), .bist_en_q (bist_en_q[0]), .job_valid_q (job_valid_q[0]),
    .queue_empty (queue_empty[0]),
    .s0_valid (stage_valid[0][0]), .s1_valid (stage_valid[0][1]), .s2_valid (stage_valid[0][2]),
    .\u_issue.s3_valid (stage_valid[0][3]), .\u_issue.s4_valid (stage_valid[0][4]),
    .s5_valid (s5_valid[0]), .s5_check (s5_check[0]), .s5_pick0 (s5_pick0[0]), .s5_pick1 (s5_pick1[0]),
    .\u_texel.s6_valid (s6_valid[0]), .\u_texel.s6_read (s6_read[0]),
    .\u_texel.s6_check (s6_check[0]), .\u_texel.s6_side (s6_side[0]),
    .\u_texel.s7_valid (s7_valid[0]), .\u_texel.s7_check (s7_check[0]),
    .\u_texel.s7_side (s7_side[0]), .\u_texel.s7_rdata (s7_rdata[0]),
    .s8_base (s8_base[0]), .s8_du (s8_du[0]), .s8_dv (s8_dv[0]), .s8_duv (s8_duv[0])
  );

  buffer_ports gold_buffers (
    .clk (core_clk), .read_en (bank_ren[0]), .word, .read_data (bank_rdata[0])
  );

  gate_tile gate (
    .core_clk, .tile_rst_n, .job_valid, .job_data, .rgn_valid, .rgn_addr, .rgn_data,
    .bank_rdata (bank_rdata[1]), .pair_pop, .bist_en, .bist_clear, .bist_rd, .bist_addr,
    .bist_expect, .scan_en (1'b0), .scan_in,
    .job_credit (job_credit[1]), .bank_ren (bank_ren[1]), .bank_raddr (bank_raddr[1]),
    .pair_valid (pair_valid[1]), .pair_data (pair_data[1]), .bist_fail (bist_fail[1]),
    .scan_out (scan_out[1]),
    .rst_n (rst_n[1]), .bist_en_q (bist_en_q[1]), .job_valid_q (job_valid_q[1]),
    .queue_empty (queue_empty[1]),
    .s0_valid (stage_valid[1][0]), .s1_valid (stage_valid[1][1]), .s2_valid (stage_valid[1][2]),
    .\u_issue.s3_valid (stage_valid[1][3]), .\u_issue.s4_valid (stage_valid[1][4]),
    .s5_valid (s5_valid[1]), .s5_check (s5_check[1]), .s5_pick0 (s5_pick0[1]), .s5_pick1 (s5_pick1[1]),
    .\u_texel.s6_valid (s6_valid[1]), .\u_texel.s6_read (s6_read[1]),
    .\u_texel.s6_check (s6_check[1]), .\u_texel.s6_side (s6_side[1]),
    .\u_texel.s7_valid (s7_valid[1]), .\u_texel.s7_check (s7_check[1]),
    .\u_texel.s7_side (s7_side[1]), .\u_texel.s7_rdata (s7_rdata[1]),
    .s8_base (s8_base[1]), .s8_du (s8_du[1]), .s8_dv (s8_dv[1]), .s8_duv (s8_duv[1])
  );

  buffer_ports gate_buffers (
    .clk (core_clk), .read_en (bank_ren[1]), .word, .read_data (bank_rdata[1])
  );

  // ENVIRONMENT
  // Both copies read one set of buffers. Each buffer port is given one word
  // a cycle, which both copies load when they read. That is exact where both
  // read one address, and free where one copy reads alone. A cycle where
  // both read different addresses would fail the second lemma first.
  // The tile is in reset in the first step. No job is dealt while bist_en is
  // high, and bist_en rises only when the tile holds no job.
  logic checking = 1'b0;

  always @(posedge core_clk)
    checking <= 1'b1;

  always @* begin
    assume (checking || !rst_n[0]);
    assume (!(bist_en && job_valid));
    assume (!(rst_n[0] && bist_en && !bist_en_q[0]) || (!job_valid_q[0] && queue_empty[0] && stage_valid[0] == '0));
  end

  // TILE OUTPUTS
  always @* begin
    assert (job_credit[0] == job_credit[1]);
    assert (pair_valid[0] == pair_valid[1]);
    assert (pair_data[0] == pair_data[1]);
    assert (bist_fail[0] == bist_fail[1]);
    assert (scan_out[0] == scan_out[1]);
  end

  // LEMMAS
  // No job in the tile while bist_en_q is high. Every read of the original
  // is also made by the mutant at the same address, and a texel pick or a
  // BIST compare uses only data that both read.
  always @* begin
    if (checking) begin
      assert (!bist_en_q[0] || (!job_valid_q[0] && queue_empty[0] && stage_valid[0] == '0));
      assert (bank_ren[0] == '0 || (bank_ren[1] == bank_ren[0] && bank_raddr[1] == bank_raddr[0]));
      assert (!s5_valid[0] || (s5_pick0[0] == '0 && s5_pick1[0] == '0) || bank_ren[0] != '0);
      assert (!s5_check[0] || bank_ren[0] != '0);
      assert (!s6_valid[0] || s6_side[0][41:26] == '0 || s6_read[0]);
      assert (!(s6_read[0] || s6_check[0]) || (s6_read[1] && bank_rdata[0] == bank_rdata[1]));
      assert (!((s7_valid[0] && s7_side[0][41:26] != '0) || s7_check[0]) || s7_rdata[0] == s7_rdata[1]);
      assert (s8_base[0] == s8_base[1] && s8_du[0] == s8_du[1] && s8_dv[0] == s8_dv[1] && s8_duv[0] == s8_duv[1]);
    end
  end

endmodule
