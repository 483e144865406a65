// Antakya-STE engine: periphery, SRAMs, sequencer, broadcast and gather, sixteen tiles

module ste_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import ste_pkg::*;

  localparam int N = CIN_PER_TILE;

  assign scan_out = '0;

  // reset synchronizers and cross copies
  logic rst_n_c;
  logic prst_n;
  logic core_rst_n_p;
  logic apb_rst_n_c;

  ste_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst_n_sync(rst_n_c)
  );

  ste_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_raw (presetn),
    .rst_n_sync(prst_n)
  );

  ste_reset_sync u_core_reset_apb (
    .clk       (pclk),
    .rst_n_raw (rst_n),
    .rst_n_sync(core_rst_n_p)
  );

  ste_reset_sync u_apb_reset_core (
    .clk       (clk),
    .rst_n_raw (presetn),
    .rst_n_sync(apb_rst_n_c)
  );

  // The output stream at the east end has a synchronizer of its own on the raw pin, because the
  // west one is several hundred microns away and the stream must leave no beat after the second
  // edge of a reset.
  logic rst_n_east;

  ste_reset_sync u_core_reset_east (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst_n_sync(rst_n_east)
  );

  // Regional copies of the core reset
  // The stream ports and the crossings take the synchronized reset directly, because no port may
  // take a transfer once the reset is through its synchronizer. The band centre and the gather root
  // each get a register of their own, so the long wire ends at a flop, and they see the reset one
  // cycle later.
  logic rst_n_centre;
  logic rst_n_gather;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_n_centre <= rst_n_c;
    rst_n_gather <= rst_n_c;
  end

  // APB registers and the two crossings
  logic        start_req;
  logic [7:0]  start_tiles;
  logic        start_idle;
  logic        start_answer;
  logic        start_accepted;
  logic        start_lock;
  logic        core_busy;
  logic        status_valid;
  logic [5:0]  status_err;
  logic        status_done;
  logic [31:0] status_cycles;
  logic        run_start;
  logic [7:0]  run_tiles;
  logic        layer_busy;
  logic        run_done;
  logic [31:0] run_cycles;
  logic [5:0]  stream_err;
  logic        weights_valid;

  ste_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_rst_n_p  (core_rst_n_p),
    .test_mode     (test_mode),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .start_req     (start_req),
    .start_tiles   (start_tiles),
    .start_idle    (start_idle),
    .start_answer  (start_answer),
    .start_accepted(start_accepted),
    .core_busy     (core_busy),
    .status_valid  (status_valid),
    .status_err    (status_err),
    .status_done   (status_done),
    .status_cycles (status_cycles)
  );

  ste_cdc_start u_cdc_start (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_rst_n_p  (core_rst_n_p),
    .start_req     (start_req),
    .start_tiles   (start_tiles),
    .start_idle    (start_idle),
    .start_answer  (start_answer),
    .start_accepted(start_accepted),
    .clk           (clk),
    .rst_n         (rst_n_c),
    .apb_rst_n_c   (apb_rst_n_c),
    .test_mode     (test_mode),
    .weights_valid (weights_valid),
    .run_start     (run_start),
    .run_tiles     (run_tiles),
    .start_lock    (start_lock)
  );

  ste_cdc_status u_cdc_status (
    .clk          (clk),
    .rst_n        (rst_n_c),
    .apb_rst_n_c  (apb_rst_n_c),
    .test_mode    (test_mode),
    .stream_err   (stream_err),
    .run_done     (run_done),
    .run_cycles   (run_cycles),
    .layer_busy   (layer_busy),
    .pclk         (pclk),
    .prst_n       (prst_n),
    .status_valid (status_valid),
    .status_err   (status_err),
    .status_done  (status_done),
    .status_cycles(status_cycles),
    .core_busy    (core_busy)
  );

  // input stream
  logic         bank_we;
  logic         bank_sel;
  logic [2:0]   bank_macro;
  logic [7:0]   bank_addr;
  logic         wt_we;
  logic [10:0]  wt_addr;
  logic         param_valid;
  logic [3:0]   param_tile;
  logic [255:0] wr_data;
  logic         bank_filled;
  logic         filled_bank;
  logic         filled_bottom;
  logic         filled_right;
  logic [1:0]   bank_full;
  logic         wr_bank;
  logic [1:0]   bank_release;

  ste_input_stream u_input_stream (
    .clk          (clk),
    .rst_n        (rst_n_c),
    .test_mode    (test_mode),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .layer_busy   (layer_busy),
    .start_lock   (start_lock),
    .bank_release (bank_release),
    .bank_we      (bank_we),
    .bank_sel     (bank_sel),
    .bank_macro   (bank_macro),
    .bank_addr    (bank_addr),
    .wt_we        (wt_we),
    .wt_addr      (wt_addr),
    .param_valid  (param_valid),
    .param_tile   (param_tile),
    .wr_data      (wr_data),
    .weights_valid(weights_valid),
    .bank_filled  (bank_filled),
    .filled_bank  (filled_bank),
    .filled_bottom(filled_bottom),
    .filled_right (filled_right),
    .bank_full    (bank_full),
    .wr_bank      (wr_bank),
    .stream_err   (stream_err)
  );

  // output stream
  logic         push;
  logic         push_last;
  logic [1:0]   push_user;
  logic [127:0] push_data;
  logic [3:0]   free_count;
  logic         entry_freed;
  logic         block_taken;

  ste_output_stream u_output_stream (
    .clk          (clk),
    .rst_n        (rst_n_east),
    .test_mode    (test_mode),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .push_user    (push_user),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .free_count   (free_count),
    .entry_freed  (entry_freed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_east) begin
      block_taken <= 1'b0;
    end else begin
      block_taken <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  // sequencer
  logic [5:0]  act_ce;
  logic [7:0]  act_addr [6];
  logic        act_valid;
  logic [4:0]  act_ctrl;
  logic        act_bank;
  logic [1:0]  act_macro_lo;
  logic [1:0]  act_macro_hi;
  logic [3:0]  act_group;
  logic [3:0]  act_size;
  logic        act_zero;
  logic [4:0]  seq_wt_ce;
  logic [7:0]  seq_wt_addr;
  logic        seq_wt_load;
  logic [3:0]  seq_wt_tile;
  logic        seq_wt_new;
  logic [3:0]  seq_wt_shift;
  logic [3:0]  seq_wt_size;
  logic [2:0]  seq_wt_macro;
  logic [15:0] seq_ga_req;
  logic [4:0]  seq_ga_sel;
  logic        tag_valid;
  logic        tag_output;
  logic        tag_last;
  logic [1:0]  tag_user;
  logic [3:0]  tag_rotate;

  ste_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n_centre),
    .run_start    (run_start),
    .run_tiles    (run_tiles),
    .busy         (layer_busy),
    .done         (run_done),
    .cycles       (run_cycles),
    .bank_filled  (bank_filled),
    .filled_bank  (filled_bank),
    .filled_bottom(filled_bottom),
    .filled_right (filled_right),
    .bank_release (bank_release),
    .act_ce       (act_ce),
    .act_addr     (act_addr),
    .act_valid    (act_valid),
    .act_ctrl     (act_ctrl),
    .act_bank     (act_bank),
    .act_macro_lo (act_macro_lo),
    .act_macro_hi (act_macro_hi),
    .act_group    (act_group),
    .act_size     (act_size),
    .act_zero     (act_zero),
    .wt_ce        (seq_wt_ce),
    .wt_addr      (seq_wt_addr),
    .wt_load      (seq_wt_load),
    .wt_tile      (seq_wt_tile),
    .wt_new       (seq_wt_new),
    .wt_shift     (seq_wt_shift),
    .wt_size      (seq_wt_size),
    .wt_macro     (seq_wt_macro),
    .ga_req       (seq_ga_req),
    .ga_sel       (seq_ga_sel),
    .tag_valid    (tag_valid),
    .tag_output   (tag_output),
    .tag_last     (tag_last),
    .tag_user     (tag_user),
    .tag_rotate   (tag_rotate),
    .entry_freed  (entry_freed),
    .block_taken  (block_taken)
  );

  // Input bank macros: stream writes go to the write bank, which is never the one being read.
  logic         in_ce [6];
  logic         in_we [6];
  logic [7:0]   in_addr [6];
  logic [255:0] in_rdata [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      in_we[k] = bank_we && bank_sel == (k >= 3) && bank_macro[k % 3];
      in_ce[k] = in_we[k] || act_ce[k];
      in_addr[k] = in_we[k] ? bank_addr : act_addr[k];
    end
  end

  ste_sram u_sram_a0 (
    .clk  (clk),
    .ce   (in_ce[0]),
    .we   (in_we[0]),
    .addr (in_addr[0]),
    .wdata(wr_data),
    .rdata(in_rdata[0])
  );

  ste_sram u_sram_a1 (
    .clk  (clk),
    .ce   (in_ce[1]),
    .we   (in_we[1]),
    .addr (in_addr[1]),
    .wdata(wr_data),
    .rdata(in_rdata[1])
  );

  ste_sram u_sram_a2 (
    .clk  (clk),
    .ce   (in_ce[2]),
    .we   (in_we[2]),
    .addr (in_addr[2]),
    .wdata(wr_data),
    .rdata(in_rdata[2])
  );

  ste_sram u_sram_b0 (
    .clk  (clk),
    .ce   (in_ce[3]),
    .we   (in_we[3]),
    .addr (in_addr[3]),
    .wdata(wr_data),
    .rdata(in_rdata[3])
  );

  ste_sram u_sram_b1 (
    .clk  (clk),
    .ce   (in_ce[4]),
    .we   (in_we[4]),
    .addr (in_addr[4]),
    .wdata(wr_data),
    .rdata(in_rdata[4])
  );

  ste_sram u_sram_b2 (
    .clk  (clk),
    .ce   (in_ce[5]),
    .we   (in_we[5]),
    .addr (in_addr[5]),
    .wdata(wr_data),
    .rdata(in_rdata[5])
  );

  // Weight macros: the stream writes only while no layer runs, so a write never meets a read.
  logic         w_ce [5];
  logic         w_we [5];
  logic [7:0]   w_addr [5];
  logic [255:0] w_rdata [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      w_we[k] = wt_we && wt_addr[10:8] == 3'(k);
      w_ce[k] = w_we[k] || seq_wt_ce[k];
      w_addr[k] = w_we[k] ? wt_addr[7:0] : seq_wt_addr;
    end
  end

  ste_sram u_sram_w0 (
    .clk  (clk),
    .ce   (w_ce[0]),
    .we   (w_we[0]),
    .addr (w_addr[0]),
    .wdata(wr_data),
    .rdata(w_rdata[0])
  );

  ste_sram u_sram_w1 (
    .clk  (clk),
    .ce   (w_ce[1]),
    .we   (w_we[1]),
    .addr (w_addr[1]),
    .wdata(wr_data),
    .rdata(w_rdata[1])
  );

  ste_sram u_sram_w2 (
    .clk  (clk),
    .ce   (w_ce[2]),
    .we   (w_we[2]),
    .addr (w_addr[2]),
    .wdata(wr_data),
    .rdata(w_rdata[2])
  );

  ste_sram u_sram_w3 (
    .clk  (clk),
    .ce   (w_ce[3]),
    .we   (w_we[3]),
    .addr (w_addr[3]),
    .wdata(wr_data),
    .rdata(w_rdata[3])
  );

  ste_sram u_sram_w4 (
    .clk  (clk),
    .ce   (w_ce[4]),
    .we   (w_we[4]),
    .addr (w_addr[4]),
    .wdata(wr_data),
    .rdata(w_rdata[4])
  );

  // roots
  logic                bc_valid;
  logic [4:0]          bc_ctrl;
  logic [8*N-1:0]      bc_data;
  logic [15:0]         wt_load;
  logic [3:0]          wt_quarter;
  logic                wt_param;
  logic [32*N-1:0]     wt_data;
  logic [8*N-1:0]      squares;
  logic [127:0]        quarter_data [4];

  ste_act_root u_act_root (
    .clk        (clk),
    .rst_n      (rst_n_centre),
    .test_mode  (test_mode),
    .in_valid   (act_valid),
    .in_ctrl    (act_ctrl),
    .in_bank    (act_bank),
    .in_macro_lo(act_macro_lo),
    .in_macro_hi(act_macro_hi),
    .in_group   (act_group),
    .in_size    (act_size),
    .in_zero    (act_zero),
    .sram_rdata (in_rdata),
    .squares    (squares),
    .bc_valid   (bc_valid),
    .bc_ctrl    (bc_ctrl),
    .bc_data    (bc_data)
  );

  ste_weight_root u_weight_root (
    .clk        (clk),
    .rst_n      (rst_n_centre),
    .test_mode  (test_mode),
    .in_load    (seq_wt_load),
    .in_tile    (seq_wt_tile),
    .in_new     (seq_wt_new),
    .in_shift   (seq_wt_shift),
    .in_size    (seq_wt_size),
    .in_macro   (seq_wt_macro),
    .sram_rdata (w_rdata),
    .param_valid(param_valid),
    .param_tile (param_tile),
    .param_data (wr_data),
    .wt_load    (wt_load),
    .wt_quarter (wt_quarter),
    .wt_param   (wt_param),
    .wt_data    (wt_data)
  );

  ste_gather_root u_gather_root (
    .clk         (clk),
    .rst_n       (rst_n_gather),
    .tag_valid   (tag_valid),
    .tag_output  (tag_output),
    .tag_last    (tag_last),
    .tag_user    (tag_user),
    .tag_rotate  (tag_rotate),
    .quarter_data(quarter_data),
    .squares     (squares),
    .out_valid   (push),
    .out_last    (push_last),
    .out_user    (push_user),
    .out_data    (push_data)
  );

  // core reset root stage; the quarter and the tile port add one stage each
  logic rst_n_root;

  always_ff @(posedge clk) begin
    rst_n_root <= rst_n_centre;
  end

  // quarters and tiles
  logic            tile_rst_n [TILES];
  logic            tile_bc_valid [TILES];
  logic [4:0]      tile_bc_ctrl [TILES];
  logic [8*N-1:0]  tile_bc_data [TILES];
  logic            tile_wt_load [TILES];
  logic            tile_wt_param [TILES];
  logic [32*N-1:0] tile_wt_data [TILES];
  logic            tile_ga_req [TILES];
  logic [4:0]      tile_ga_sel [TILES];
  logic [31:0]     tile_ga_data [TILES];
  logic            tile_ga_valid [TILES];
  logic [3:0]      tile_scan_out [TILES];

  for (genvar q = 0; q < 4; q++) begin : g_quarter

    logic            quarter_rst_n;
    logic            quarter_bc_valid;
    logic [4:0]      quarter_bc_ctrl;
    logic [8*N-1:0]  quarter_bc_data;
    logic [3:0]      quarter_wt_load;
    logic            quarter_wt_param;
    logic [32*N-1:0] quarter_wt_data;
    logic [3:0]      quarter_ga_req;
    logic [4:0]      quarter_ga_sel;
    logic [31:0]     quarter_ga_data [4];

    ste_quarter u_quarter (
      .clk          (clk),
      .rst_n        (rst_n_root),
      .test_mode    (test_mode),
      .bc_valid     (bc_valid),
      .bc_ctrl      (bc_ctrl),
      .bc_data      (bc_data),
      .wt_load      (wt_load[4*q +: 4]),
      .wt_enable    (wt_quarter[q]),
      .wt_param     (wt_param),
      .wt_data      (wt_data),
      .ga_req       (seq_ga_req[4*q +: 4]),
      .ga_sel       (seq_ga_sel),
      .tile_ga_data (quarter_ga_data),
      .tile_rst_n   (quarter_rst_n),
      .tile_bc_valid(quarter_bc_valid),
      .tile_bc_ctrl (quarter_bc_ctrl),
      .tile_bc_data (quarter_bc_data),
      .tile_wt_load (quarter_wt_load),
      .tile_wt_param(quarter_wt_param),
      .tile_wt_data (quarter_wt_data),
      .tile_ga_req  (quarter_ga_req),
      .tile_ga_sel  (quarter_ga_sel),
      .gather_data  (quarter_data[q])
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign tile_rst_n[4*q + slot] = quarter_rst_n;
      assign tile_bc_valid[4*q + slot] = quarter_bc_valid;
      assign tile_bc_ctrl[4*q + slot] = quarter_bc_ctrl;
      assign tile_bc_data[4*q + slot] = quarter_bc_data;
      assign tile_wt_load[4*q + slot] = quarter_wt_load[slot];
      assign tile_wt_param[4*q + slot] = quarter_wt_param;
      assign tile_wt_data[4*q + slot] = quarter_wt_data;
      assign tile_ga_req[4*q + slot] = quarter_ga_req[slot];
      assign tile_ga_sel[4*q + slot] = quarter_ga_sel;
      assign quarter_ga_data[slot] = tile_ga_data[4*q + slot];
    end

  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile

    ste_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n[t]),
      .bc_valid (tile_bc_valid[t]),
      .bc_data  (tile_bc_data[t]),
      .bc_ctrl  (tile_bc_ctrl[t]),
      .wt_data  (tile_wt_data[t]),
      .wt_load  (tile_wt_load[t]),
      .wt_param (tile_wt_param[t]),
      .ga_req   (tile_ga_req[t]),
      .ga_sel   (tile_ga_sel[t]),
      .ga_data  (tile_ga_data[t]),
      .ga_valid (tile_ga_valid[t]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .scan_in  (4'd0),
      .scan_out (tile_scan_out[t])
    );

  end

endmodule
