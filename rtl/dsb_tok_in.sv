// Two-entry skid buffer of one token port.
module dsb_tok_in
  import dsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 open_next,      // the port may take a token in the next cycle
  input  logic                 tok_valid,
  output logic                 tok_ready,
  input  logic [LANE_BITS-1:0] tok_token,
  output logic                 head_valid,
  output logic [LANE_BITS-1:0] head_token,
  output logic [3:0]           head_bank,
  input  logic                 head_pop
);

  localparam int ENTRY_BITS = LANE_BITS + 4;

  logic                  push;
  logic                  spare_valid_q;
  logic                  spare_next;
  logic                  head_load;
  logic                  head_clk;
  logic                  spare_clk;
  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] spare_q;
  logic [ENTRY_BITS-1:0] head_q;

  assign push = tok_valid & tok_ready;

  // BUFFER CONTROL
  // The head has a register of its own so that the lane arbitration starts
  // from flip-flops. A second token waits in the spare register.
  assign head_load = ~head_valid | head_pop;
  assign spare_next = spare_valid_q ? ~head_pop : (push & head_valid & ~head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid_q | push;
      end
      spare_valid_q <= spare_next;
    end
  end

  // The ready flop is not on the delayed reset. open_next is low from the
  // cycle in which rst_n is sampled low until the flag-store sweep ends.
  always_ff @(posedge clk) begin
    tok_ready <= open_next & ~spare_next;
  end

  // ENTRIES
  assign entry_in = {flag_bank(tok_token[TILE_BITS-1:0]), tok_token};

  // The spare register is clocked in every cycle in which the port is ready,
  // so that its gate's enable comes from a flop and not from tok_valid and
  // rst_n at the die pins. It is read only when it holds a token that could
  // not go straight to the head, and it never does while the port is ready.
  dsb_clock_gate u_spare_clock_gate (
    .clk         (clk),
    .enable      (tok_ready),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= entry_in;
  end

  // The gate opens whenever a token may be there to load, and head_load,
  // which comes late in the cycle, selects between loading and holding. An
  // entry loaded without a transfer is never read, since head_valid falls.
  dsb_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (spare_valid_q | tok_ready),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_q <= spare_valid_q ? spare_q : entry_in;
    end
  end

  // HEAD
  assign head_token = head_q[LANE_BITS-1:0];
  assign head_bank = head_q[ENTRY_BITS-1:LANE_BITS];

endmodule
