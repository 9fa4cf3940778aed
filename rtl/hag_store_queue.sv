// Request queue of one store port, behind its own clock gate.
module hag_store_queue #(
  parameter int INDEX_W = 2,
  localparam int DEPTH = 2 ** INDEX_W,
  localparam int COUNT_W = INDEX_W + 1
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               test_en_i,
  input  logic               push_i,
  input  logic [63:0]        push_data_i,
  input  logic               pop_i,
  output logic               ready_o,       // room for a word
  output logic [COUNT_W-1:0] count_o,
  output logic [INDEX_W-1:0] head_index_o,
  input  logic [INDEX_W-1:0] read_index_i,
  output logic [63:0]        read_data_o
);

  logic                        clk_queue;
  logic [DEPTH-1:0][63:0]      entry;
  logic [INDEX_W-1:0]          tail_index;

  // CLOCK GATE
  hag_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (push_i || pop_i),
    .test_en_i (test_en_i),
    .clk_o     (clk_queue)
  );

  // POINTERS
  always_ff @(posedge clk_queue or negedge rst_ni) begin
    if (!rst_ni) begin
      head_index_o <= '0;
      tail_index <= '0;
      count_o <= '0;
    end else begin
      if (pop_i) begin
        head_index_o <= head_index_o + 1'b1;
      end
      if (push_i) begin
        tail_index <= tail_index + 1'b1;
      end
      count_o <= count_o + COUNT_W'(push_i) - COUNT_W'(pop_i);
    end
  end

  // ENTRIES
  // A popped entry is read once more in the cycle after its grant. The next
  // push can reuse its slot only at the edge where the bank samples it.
  always_ff @(posedge clk_queue or negedge rst_ni) begin
    if (!rst_ni) begin
      entry <= '0;
    end else if (push_i) begin
      entry[tail_index] <= push_data_i;
    end
  end

  assign ready_o = count_o != COUNT_W'(DEPTH);
  assign read_data_o = entry[read_index_i];

endmodule
