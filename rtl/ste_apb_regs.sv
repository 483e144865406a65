// APB register block of the engine.
// It decodes the APB accesses, keeps STATUS, IRQ_EN, TILES and CYCLES, and decides on the pclk side
// whether a START may go to the core. A start that the core accepts leaves a run expected until its
// done returns through the status crossing. A done that arrives while no run is expected belongs to
// a start from before an APB reset and is dropped.

module ste_apb_regs #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_rst_n_p,
  input  logic        test_mode,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        start_req,
  output logic [7:0]  start_tiles,
  input  logic        start_idle,
  input  logic        start_answer,
  input  logic        start_accepted,

  input  logic        core_busy,
  input  logic        status_valid,
  input  logic [5:0]  status_err,
  input  logic        status_done,
  input  logic [31:0] status_cycles
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TILES = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_CYCLES = 12'h014;

  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h01, 8'(CIN_PER_TILE)};

  logic prst;

  assign prst = !prst_n;

  // Address decode
  logic sel_id;
  logic sel_ctrl;
  logic sel_tiles;
  logic sel_status;
  logic sel_irq_en;
  logic sel_cycles;
  logic mapped;

  // Byte address; the two low bits do not select a register
  logic [9:0] word_addr;

  assign word_addr = apb_paddr[11:2];

  assign sel_id = word_addr == ADDR_ID[11:2];
  assign sel_ctrl = word_addr == ADDR_CTRL[11:2];
  assign sel_tiles = word_addr == ADDR_TILES[11:2];
  assign sel_status = word_addr == ADDR_STATUS[11:2];
  assign sel_irq_en = word_addr == ADDR_IRQ_EN[11:2];
  assign sel_cycles = word_addr == ADDR_CYCLES[11:2];
  assign mapped = sel_id | sel_ctrl | sel_tiles | sel_status | sel_irq_en | sel_cycles;

  // Write strobes
  logic write_access;
  logic write_low;
  logic write_high;

  assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign write_low = write_access & apb_pstrb[0];
  assign write_high = write_access & apb_pstrb[1];

  // Ready
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // TILES
  logic tiles_clk;

  ste_clock_gate u_gate_tiles (
    .clk      (pclk),
    .enable   (write_low & sel_tiles),
    .reset    (prst),
    .test_mode(test_mode),
    .gated_clk(tiles_clk)
  );

  always_ff @(posedge tiles_clk) begin
    if (prst) begin
      start_tiles <= 8'd1;
    end else begin
      start_tiles <= apb_pwdata[7:0];
    end
  end

  // IRQ_EN
  logic       irq_en_clk;
  logic       irq_en_done;
  logic       irq_en_core_reset;
  logic [6:0] irq_en_err;

  ste_clock_gate u_gate_irq_en (
    .clk      (pclk),
    .enable   ((write_low | write_high) & sel_irq_en),
    .reset    (prst),
    .test_mode(test_mode),
    .gated_clk(irq_en_clk)
  );

  always_ff @(posedge irq_en_clk) begin
    if (prst) begin
      irq_en_done <= 1'b0;
      irq_en_core_reset <= 1'b0;
      irq_en_err <= 7'd0;
    end else begin
      if (apb_pstrb[0]) begin
        irq_en_done <= apb_pwdata[1];
        irq_en_core_reset <= apb_pwdata[7];
      end
      if (apb_pstrb[1]) begin
        irq_en_err <= apb_pwdata[14:8];
      end
    end
  end

  // START decision
  logic start_write;
  logic run_expected;
  logic busy;
  logic start_ok;
  logic start_refused;
  logic answer;

  assign start_write = write_low & sel_ctrl & apb_pwdata[0];
  assign busy = start_req | !start_idle | run_expected | core_busy;
  assign start_ok = start_write & !busy & core_rst_n_p;
  assign start_refused = start_write & !start_ok;
  assign answer = start_answer & core_rst_n_p;

  always_ff @(posedge pclk) begin
    if (prst) begin
      start_req <= 1'b0;
    end else begin
      start_req <= start_ok;
    end
  end

  // Core reset seen in pclk
  // The detector starts in the "core in reset" state, so a power-on with both resets sets no
  // CORE_RESET.
  logic core_running;
  logic core_reset_event;

  always_ff @(posedge pclk) begin
    if (prst) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_rst_n_p;
    end
  end

  assign core_reset_event = core_running & !core_rst_n_p;

  // Expected run
  logic done_event;

  assign done_event = status_valid & status_done & run_expected;

  always_ff @(posedge pclk) begin
    if (prst) begin
      run_expected <= 1'b0;
    end else if (!core_rst_n_p) begin
      run_expected <= 1'b0;
    end else if (answer & start_accepted) begin
      run_expected <= 1'b1;
    end else if (status_valid & status_done) begin
      run_expected <= 1'b0;
    end
  end

  // STATUS
  logic       status_done_bit;
  logic       status_core_reset;
  logic [6:0] status_errors;
  logic [6:0] error_set;
  logic [6:0] error_clear;

  assign error_set[5:0] = status_valid ? status_err : 6'd0;
  assign error_set[6] = start_refused | (answer & !start_accepted);
  assign error_clear = (write_high & sel_status) ? apb_pwdata[14:8] : 7'd0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      status_done_bit <= 1'b0;
      status_core_reset <= 1'b0;
      status_errors <= 7'd0;
    end else begin
      status_errors <= (status_errors & ~error_clear) | error_set;
      if (done_event) begin
        status_done_bit <= 1'b1;
      end else if (write_low & sel_status & apb_pwdata[1]) begin
        status_done_bit <= 1'b0;
      end
      if (core_reset_event) begin
        status_core_reset <= 1'b1;
      end else if (write_low & sel_status & apb_pwdata[7]) begin
        status_core_reset <= 1'b0;
      end
    end
  end

  // CYCLES
  logic        cycles_clk;
  logic [31:0] cycles;

  ste_clock_gate u_gate_cycles (
    .clk      (pclk),
    .enable   (done_event),
    .reset    (prst),
    .test_mode(test_mode),
    .gated_clk(cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (prst) begin
      cycles <= 32'd0;
    end else begin
      cycles <= status_cycles;
    end
  end

  // Interrupt
  logic irq_next;

  assign irq_next = (status_done_bit & irq_en_done)
                  | (status_core_reset & irq_en_core_reset)
                  | (|(status_errors & irq_en_err));

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_next;
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] irq_en_word;
  logic [31:0] read_value;

  assign status_word = {17'd0, status_errors, status_core_reset, 5'd0, status_done_bit, busy};
  assign irq_en_word = {17'd0, irq_en_err, irq_en_core_reset, 5'd0, irq_en_done, 1'b0};

  always_comb begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_tiles) begin
      read_value = {24'd0, start_tiles};
    end
    if (sel_status) begin
      read_value = status_word;
    end
    if (sel_irq_en) begin
      read_value = irq_en_word;
    end
    if (sel_cycles) begin
      read_value = cycles;
    end
  end

  // The read data and error are loaded in every cycle of a transfer, so they are valid in its
  // access phase, including one that waits out the reset.
  logic read_clk;

  ste_clock_gate u_gate_read (
    .clk      (pclk),
    .enable   (apb_psel),
    .reset    (prst),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (prst) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= !mapped;
    end
  end

endmodule
