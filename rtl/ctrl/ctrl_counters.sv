module ctrl_counters #(
  parameter int COUNTERS = 40,
  parameter logic [COUNTERS-1:0] WIDE = '0
) (
  input  logic        clk,

  input  logic [COUNTERS-1:0][3:0] increment,
  input  logic [15:0] max_latency,

  // query, held while query_request differs from query_done
  input  logic        query_request,
  input  logic [5:0]  query_index,
  output logic        query_done,
  output logic [31:0] query_value
);

  localparam int LATENCY_INDEX = 63;

  // Each counter keeps a short pending count in flops and is folded into a 32-bit RAM word once
  // every COUNTERS cycles. Ten bits hold 15 a cycle for up to 68 cycles and six bits one a cycle
  // for up to 63, so the counters not marked WIDE keep their top four bits at zero.
  logic [COUNTERS-1:0][9:0] pending = '0;
  logic [31:0] totals [64];
  logic [5:0]  visit = '0;
  logic [5:0]  fold_index = '0;
  logic [9:0]  fold_amount = '0;
  logic        fold_valid = 1'b0;
  logic [31:0] total_read;

  initial
    for (int i = 0; i < 64; i++)
      totals[i] = '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (6'(i) == visit)
        pending[i] <= '0;
      else
        pending[i] <= pending[i] + 10'(increment[i]);
      if (!WIDE[i])
        pending[i][9:6] <= '0;
    end
    fold_amount <= pending[visit] + 10'(increment[visit]);
    fold_index  <= visit;
    fold_valid  <= 1'b1;
    total_read  <= totals[visit];
    visit       <= visit == 6'(COUNTERS - 1) ? '0 : visit + 1'b1;
  end

  wire [31:0] folded = total_read + 32'(fold_amount);

  always_ff @(posedge clk)
    if (fold_valid)
      totals[fold_index] <= folded;

  // query answer
  logic answered = 1'b0;

  initial query_value = '0;

  always_ff @(posedge clk)
    if (query_request != answered) begin
      if (query_index == 6'(LATENCY_INDEX)) begin
        query_value <= 32'(max_latency);
        answered    <= query_request;
      end else if (fold_valid && fold_index == query_index) begin
        query_value <= folded;
        answered    <= query_request;
      end
    end

  assign query_done = answered;

endmodule
