module miter (
  input  logic              core_clk,
  input  logic              unit_rst_n,
  input  logic              start,
  input  logic              quiet,
  input  logic [1:0][63:0]  ram_rdata,
  input  logic [6:0][3:0]   other_fail,
  input  logic              tile_rst_n,
  input  logic              job_valid,
  input  logic [24:0]       job_data,
  input  logic              rgn_valid,
  input  logic [3:0]        rgn_addr,
  input  logic [63:0]       rgn_data,
  input  logic [255:0]      bank_rdata,
  input  logic              pair_pop,
  input  logic [3:0]        scan_in
);

  // BIST controller outputs
  wire              busy [2];
  wire              own [2];
  wire              tables_clear [2];
  wire [35:0]       status [2];
  wire              ram_access [2];
  wire              ram_write [2];
  wire [6:0]        ram_addr [2];
  wire              ram_value [2];
  wire              buf_write [2];
  wire [6:0]        buf_addr [2];
  wire              buf_value [2];
  wire [7:0]        tile_en [2];
  wire [7:0]        tile_clear [2];
  wire [7:0]        tile_read [2];
  wire [55:0]       tile_addr [2];
  wire [7:0]        tile_expect [2];

  // Tile outputs
  wire              job_credit [2];
  wire [3:0]        bank_ren [2];
  wire [27:0]       bank_raddr [2];
  wire              pair_valid [2];
  wire [59:0]       pair_data [2];
  wire [3:0]        bist_fail [2];
  wire [3:0]        scan_out [2];

  // State for the environment and the lemmas
  wire [2:0]        state [2];
  wire              out_en [2];
  wire              out_read [2];
  wire              rst_n [2];
  wire              bist_en_q [2];
  wire              bist_rd_q [2];
  wire              job_valid_q [2];
  wire              queue_empty [2];
  wire [4:0]        stage_valid [2];

  // The other seven tile ports carry the same values as the first, and
  // their tiles are of the same design, so one tile stands for all eight.
  // The interface holds scan_en low in functional operation, and the scan
  // inputs reach no register before the chains are stitched.
  gold_mbist gold_mbist (
    .clk (core_clk), .rst_n (unit_rst_n), .start, .quiet, .ram_rdata,
    .tile_fail ({other_fail, bist_fail[0]}),
    .busy (busy[0]), .own (own[0]), .tables_clear (tables_clear[0]), .status (status[0]),
    .ram_access (ram_access[0]), .ram_write (ram_write[0]), .ram_addr (ram_addr[0]),
    .ram_value (ram_value[0]), .buf_write (buf_write[0]), .buf_addr (buf_addr[0]),
    .buf_value (buf_value[0]), .tile_en (tile_en[0]), .tile_clear (tile_clear[0]),
    .tile_read (tile_read[0]), .tile_addr (tile_addr[0]), .tile_expect (tile_expect[0]),
    .state (state[0]), .out_en (out_en[0]), .out_read (out_read[0])
  );

  gold_tile gold_tile (
    .core_clk, .tile_rst_n, .job_valid, .job_data, .rgn_valid, .rgn_addr, .rgn_data, .bank_rdata,
    .pair_pop, .bist_en (tile_en[0][0]), .bist_clear (tile_clear[0][0]), .bist_rd (tile_read[0][0]),
    .bist_addr (tile_addr[0][6:0]), .bist_expect (tile_expect[0][0]), .scan_en (1'b0), .scan_in,
    .job_credit (job_credit[0]), .bank_ren (bank_ren[0]), .bank_raddr (bank_raddr[0]),
    .pair_valid (pair_valid[0]), .pair_data (pair_data[0]), .bist_fail (bist_fail[0]),
    .scan_out (scan_out[0]),
    .rst_n (rst_n[0]), .bist_en_q (bist_en_q[0]), .bist_rd_q (bist_rd_q[0]),
    .job_valid_q (job_valid_q[0]), .queue_empty (queue_empty[0]),
    .s0_valid (stage_valid[0][0]), .s1_valid (stage_valid[0][1]), .s2_valid (stage_valid[0][2]),
    .\u_issue.s3_valid (stage_valid[0][3]), .\u_issue.s4_valid (stage_valid[0][4])
  );

  gate_mbist gate_mbist (
    .clk (core_clk), .rst_n (unit_rst_n), .start, .quiet, .ram_rdata,
    .tile_fail ({other_fail, bist_fail[1]}),
    .busy (busy[1]), .own (own[1]), .tables_clear (tables_clear[1]), .status (status[1]),
    .ram_access (ram_access[1]), .ram_write (ram_write[1]), .ram_addr (ram_addr[1]),
    .ram_value (ram_value[1]), .buf_write (buf_write[1]), .buf_addr (buf_addr[1]),
    .buf_value (buf_value[1]), .tile_en (tile_en[1]), .tile_clear (tile_clear[1]),
    .tile_read (tile_read[1]), .tile_addr (tile_addr[1]), .tile_expect (tile_expect[1]),
    .state (state[1]), .out_en (out_en[1]), .out_read (out_read[1])
  );

  gate_tile gate_tile (
    .core_clk, .tile_rst_n, .job_valid, .job_data, .rgn_valid, .rgn_addr, .rgn_data, .bank_rdata,
    .pair_pop, .bist_en (tile_en[1][0]), .bist_clear (tile_clear[1][0]), .bist_rd (tile_read[1][0]),
    .bist_addr (tile_addr[1][6:0]), .bist_expect (tile_expect[1][0]), .scan_en (1'b0), .scan_in,
    .job_credit (job_credit[1]), .bank_ren (bank_ren[1]), .bank_raddr (bank_raddr[1]),
    .pair_valid (pair_valid[1]), .pair_data (pair_data[1]), .bist_fail (bist_fail[1]),
    .scan_out (scan_out[1]),
    .rst_n (rst_n[1]), .bist_en_q (bist_en_q[1]), .bist_rd_q (bist_rd_q[1]),
    .job_valid_q (job_valid_q[1]), .queue_empty (queue_empty[1]),
    .s0_valid (stage_valid[1][0]), .s1_valid (stage_valid[1][1]), .s2_valid (stage_valid[1][2]),
    .\u_issue.s3_valid (stage_valid[1][3]), .\u_issue.s4_valid (stage_valid[1][4])
  );

  // ENVIRONMENT
  // Both units are in reset in the first step. No job is dealt while
  // bist_en is high, and bist_en rises only when the tile holds no job.
  // Both copies read one set of buffers, and a difference in the reads
  // fails an assertion first.
  logic checking = 1'b0;

  always @(posedge core_clk)
    checking <= 1'b1;

  always @* begin
    assume (checking || (!unit_rst_n && !rst_n[0]));
    assume (!(tile_en[0][0] && job_valid));
    assume (!(rst_n[0] && tile_en[0][0] && !bist_en_q[0])
            || (!job_valid_q[0] && queue_empty[0] && stage_valid[0] == '0));
  end

  // OUTPUTS
  // Every output of the controller but tile_en, and every tile output
  always @* begin
    assert (busy[0] == busy[1] && own[0] == own[1] && tables_clear[0] == tables_clear[1]);
    assert (status[0] == status[1]);
    assert (ram_access[0] == ram_access[1] && ram_write[0] == ram_write[1]
            && ram_addr[0] == ram_addr[1] && ram_value[0] == ram_value[1]);
    assert (buf_write[0] == buf_write[1] && buf_addr[0] == buf_addr[1] && buf_value[0] == buf_value[1]);
    assert (tile_clear[0] == tile_clear[1] && tile_read[0] == tile_read[1]
            && tile_addr[0] == tile_addr[1] && tile_expect[0] == tile_expect[1]);
    assert (job_credit[0] == job_credit[1]);
    assert (bank_ren[0] == bank_ren[1] && bank_raddr[0] == bank_raddr[1]);
    assert (pair_valid[0] == pair_valid[1] && pair_data[0] == pair_data[1]);
    assert (bist_fail[0] == bist_fail[1]);
    assert (scan_out[0] == scan_out[1]);
  end

  // LEMMAS
  // The enables differ only in the final wait, which no read reaches, and
  // the tile holds no job while its bist_en_q is high.
  localparam logic [2:0] FINISH = 3'd5;

  always @* begin
    if (checking) begin
      assert (out_en[0] == out_en[1] || (out_en[0] && state[0] == FINISH));
      assert (state[0] != FINISH || !out_read[0]);
      assert (tile_en[0] == tile_en[1] || (tile_en[0] == 8'hff && tile_read[0] == '0));
      assert (bist_en_q[0] == bist_en_q[1] || (bist_en_q[0] && !bist_rd_q[0]));
      assert (!bist_en_q[0] || (!job_valid_q[0] && queue_empty[0] && stage_valid[0] == '0));
    end
  end

endmodule
