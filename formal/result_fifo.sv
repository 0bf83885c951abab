// Result FIFO read pointer proof

module result_fifo_props #(
  parameter int CREDITS = 40
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic [$clog2(CREDITS)-1:0] read_index_q,
  input logic [CREDITS-1:0]         read_select_q,
  input logic [15:0]                entry_handle [CREDITS],
  input logic [18:0]                entry_fields [CREDITS],
  input logic [34:0]                stored_head
);

  logic               reset_seen = 1'b0;
  logic [CREDITS-1:0] decoded_index;
  logic [34:0]        indexed_entry;

  // Start checking at the first clock edge with reset asserted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Decode the binary read index
  assign decoded_index = CREDITS'(1) << read_index_q;
  assign indexed_entry = {entry_handle[read_index_q], entry_fields[read_index_q]};

  // The assertions are immediate, so they are checked at every solver step, with
  // the clock high or low, and not only at clock edges.
  always_comb begin
    if (reset_seen) begin
      index_in_range: assert (read_index_q < CREDITS);
      select_matches_index: assert (read_select_q == decoded_index);
      head_matches_entry: assert (stored_head == indexed_entry);
    end
  end

endmodule

bind pce_result result_fifo_props #(.CREDITS(CREDITS)) u_props (.*);

// The clock, the reset and every other input are free, and the power-up state is
// arbitrary. The three assertions above are proved unbounded (abc pdr) at the
// depth set here, which must equal the top's CREDITS.
module result_fifo_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        accepted,
  input logic [15:0] handle,
  input logic        lookup_valid,
  input logic        lookup_no_group,
  input logic        first_hit,
  input logic [11:0] first_rule,
  input logic [3:0]  first_action,
  input logic        second_hit,
  input logic [11:0] second_rule,
  input logic [3:0]  second_action,
  input logic        result_ready
);

  localparam int CREDITS = 40;

  logic        result_valid;
  logic [34:0] result_data;
  logic        result_pop;

  pce_result #(
    .CREDITS (CREDITS)
  ) u_fifo (
    .*
  );

endmodule
