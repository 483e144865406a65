// Output FIFO in front of m_axis.
// Beats from the gather root are stored in eight entries and move in order into the output
// register that drives m_axis. The sequencer reads a beat out of the tiles only against a free
// entry, so a push never finds the store full.

module ste_output_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_last,
  input  logic [1:0]   push_user,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  output logic [3:0]   free_count,
  output logic         entry_freed
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 131;

  logic reset;

  assign reset = !rst_n;

  // Pointers and fill level
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] stored;
  logic       not_empty;
  logic       store;

  assign not_empty = stored != 4'd0;
  assign store = push & (stored != 4'(DEPTH));

  // m_axis_tready only selects between values prepared from flops, to keep one level of logic
  // between the pin and the registers.
  logic       pull_if_taken;
  logic       pull_if_held;
  logic       pull;
  logic [3:0] stored_if_taken;
  logic [3:0] stored_if_held;
  logic [3:0] stored_next;
  logic       valid_if_held;

  assign pull_if_taken = not_empty;
  assign pull_if_held = not_empty & !m_axis_tvalid;
  assign pull = m_axis_tready ? pull_if_taken : pull_if_held;

  assign stored_if_taken = stored + 4'(store) - 4'(pull_if_taken);
  assign stored_if_held = stored + 4'(store) - 4'(pull_if_held);
  assign stored_next = m_axis_tready ? stored_if_taken : stored_if_held;
  assign valid_if_held = m_axis_tvalid | not_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
      free_count <= 4'(DEPTH);
      entry_freed <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      read_pointer <= m_axis_tready ? read_pointer + 3'(pull_if_taken) : read_pointer + 3'(pull_if_held);
      stored <= stored_next;
      free_count <= 4'(DEPTH) - stored_next;
      entry_freed <= pull;
      m_axis_tvalid <= m_axis_tready ? not_empty : valid_if_held;
    end
  end

  // Entries
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    ste_clock_gate u_gate_entry (
      .clk      (clk),
      .enable   (store & (write_pointer == 3'(index))),
      .reset    (1'b0),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_user, push_last, push_data};
    end

    assign entry[index] = value;
  end

  // Output register
  logic                   head_clk;
  logic [ENTRY_WIDTH-1:0] head_next;

  assign head_next = entry[read_pointer];

  ste_clock_gate u_gate_head (
    .clk      (clk),
    .enable   (pull),
    .reset    (reset),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    m_axis_tdata <= head_next[127:0];
    if (reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'd0;
    end else begin
      m_axis_tlast <= head_next[128];
      m_axis_tuser <= head_next[130:129];
    end
  end

endmodule
