// Top level of the dependency scoreboard: token ports, flag store, lookups and command steering.
module dsb_top
  import dsb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [TOKEN_PORTS-1:0]               tok_valid,
  output logic [TOKEN_PORTS-1:0]               tok_ready,
  input  logic [TOKEN_PORTS*TOKEN_BITS-1:0]    tok_data,
  input  logic                                 cmd_valid,
  output logic                                 cmd_ready,
  input  logic [COMMAND_BITS-1:0]              cmd_data,
  output logic [QUEUES-1:0]                    cmd_full,
  output logic [ISSUE_PORTS-1:0]               iss_valid,
  output logic [ISSUE_PORTS*COMMAND_BITS-1:0]  iss_data,
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS-1:0]               scan_in,
  output logic [SCAN_CHAINS-1:0]               scan_out
);

  logic                                         slice_rst_n;
  logic                                         top_rst_n;
  logic                                         sweep_done_next;
  logic                                         ports_open_next;

  logic [TOKEN_PORTS-1:0]                       head_valid;
  logic [TOKEN_PORTS*LANE_BITS-1:0]             head_token;
  logic [TOKEN_PORTS*4-1:0]                     head_bank;
  logic [TOKEN_PORTS-1:0]                       head_pop;
  logic [1:0]                                   lane_valid;
  logic [2*LANE_BITS-1:0]                       lane_token;
  logic [2*4-1:0]                               lane_bank;
  logic [1:0]                                   bcast_valid;
  logic [2*LANE_BITS-1:0]                       bcast_token;

  logic [BANKS-1:0]                             read_enable;
  logic [BANKS*7-1:0]                           read_address;
  logic [BANKS*BANK_BITS-1:0]                   read_data;
  logic [LOOKUP_CHANNELS-1:0]                   look_req_valid;
  logic [LOOKUP_CHANNELS-1:0]                   look_req_ready;
  logic [LOOKUP_CHANNELS*LOOK_REQUEST_BITS-1:0] look_req_tile;
  logic [LOOKUP_CHANNELS*REFERENCES-1:0]        look_req_used;
  logic [LOOKUP_CHANNELS-1:0]                   look_rsp_valid;
  logic [LOOKUP_CHANNELS*LOOK_FLAG_BITS-1:0]    look_rsp_flags;

  logic [SLICES-1:0]                            steer_valid;
  logic [COMMAND_BITS-1:0]                      steer_data;
  logic [QUEUES-1:0]                            crd_return;
  logic [ISSUE_PORTS*COMMAND_BITS-1:0]          slice_iss_data;

  // RESET
  // Two stages reach the slices, which add two of their own. The top's
  // registers take two more, so both levels leave reset on the same edge.
  dsb_reset_pipe #(
    .STAGES (2)
  ) u_reset_slice (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (slice_rst_n)
  );

  dsb_reset_pipe #(
    .STAGES (2)
  ) u_reset_top (
    .clk         (clk),
    .reset_in_n  (slice_rst_n),
    .reset_out_n (top_rst_n)
  );

  dsb_top_ready u_ready (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_rst_n       (top_rst_n),
    .sweep_done_next (sweep_done_next),
    .ports_open_next (ports_open_next)
  );

  // TOKEN PORTS
  // Token bits [31:18] are reserved and not stored. A port takes nothing in a
  // cycle with rst_n low, since its ready flop only falls in the next cycle and
  // the delayed reset would erase the transfer.
  for (genvar p = 0; p < TOKEN_PORTS; p++) begin : port
    dsb_tok_in u_tok_in (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .scan_en    (scan_en),
      .open_next  (ports_open_next),
      .tok_valid  (tok_valid[p] & rst_n),
      .tok_ready  (tok_ready[p]),
      .tok_token  (tok_data[p*TOKEN_BITS +: LANE_BITS]),
      .head_valid (head_valid[p]),
      .head_token (head_token[p*LANE_BITS +: LANE_BITS]),
      .head_bank  (head_bank[p*4 +: 4]),
      .head_pop   (head_pop[p])
    );
  end

  dsb_tok_merge u_tok_merge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .head_valid (head_valid),
    .head_token (head_token),
    .head_bank  (head_bank),
    .head_pop   (head_pop),
    .lane_valid (lane_valid),
    .lane_token (lane_token),
    .lane_bank  (lane_bank)
  );

  // FLAG STORE
  dsb_flag_store u_flag_store (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_token      (lane_token),
    .lane_bank       (lane_bank),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .sweep_done_next (sweep_done_next)
  );

  dsb_tok_bcast u_tok_bcast (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .lane_valid  (lane_valid),
    .lane_token  (lane_token),
    .bcast_valid (bcast_valid),
    .bcast_token (bcast_token)
  );

  // LOOKUPS
  dsb_look u_look (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .open_next      (sweep_done_next),
    .look_req_valid (look_req_valid),
    .look_req_ready (look_req_ready),
    .look_req_tile  (look_req_tile),
    .look_req_used  (look_req_used),
    .look_rsp_valid (look_rsp_valid),
    .look_rsp_flags (look_rsp_flags),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // COMMAND LINK
  // The link takes nothing in a cycle with rst_n low, as the token ports.
  dsb_cmd_in u_cmd_in (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .open_next   (ports_open_next),
    .cmd_valid   (cmd_valid & rst_n),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cmd_full    (cmd_full),
    .crd_return  (crd_return),
    .slice_valid (steer_valid),
    .slice_data  (steer_data)
  );

  // SLICE 0, NW
  dsb_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .slice_id       (2'd0),
    .lane_valid     (bcast_valid),
    .lane_token     (bcast_token),
    .cmd_valid      (steer_valid[0]),
    .cmd_data       (steer_data),
    .crd_return     (crd_return[7:0]),
    .look_req_valid (look_req_valid[1:0]),
    .look_req_ready (look_req_ready[1:0]),
    .look_req_tile  (look_req_tile[83:0]),
    .look_req_used  (look_req_used[5:0]),
    .look_rsp_valid (look_rsp_valid[1:0]),
    .look_rsp_flags (look_rsp_flags[47:0]),
    .iss_valid      (iss_valid[1:0]),
    .iss_data       (slice_iss_data[255:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  // SLICE 1, NE
  dsb_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .slice_id       (2'd1),
    .lane_valid     (bcast_valid),
    .lane_token     (bcast_token),
    .cmd_valid      (steer_valid[1]),
    .cmd_data       (steer_data),
    .crd_return     (crd_return[15:8]),
    .look_req_valid (look_req_valid[3:2]),
    .look_req_ready (look_req_ready[3:2]),
    .look_req_tile  (look_req_tile[167:84]),
    .look_req_used  (look_req_used[11:6]),
    .look_rsp_valid (look_rsp_valid[3:2]),
    .look_rsp_flags (look_rsp_flags[95:48]),
    .iss_valid      (iss_valid[3:2]),
    .iss_data       (slice_iss_data[511:256]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  // SLICE 2, SW
  dsb_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .slice_id       (2'd2),
    .lane_valid     (bcast_valid),
    .lane_token     (bcast_token),
    .cmd_valid      (steer_valid[2]),
    .cmd_data       (steer_data),
    .crd_return     (crd_return[23:16]),
    .look_req_valid (look_req_valid[5:4]),
    .look_req_ready (look_req_ready[5:4]),
    .look_req_tile  (look_req_tile[251:168]),
    .look_req_used  (look_req_used[17:12]),
    .look_rsp_valid (look_rsp_valid[5:4]),
    .look_rsp_flags (look_rsp_flags[143:96]),
    .iss_valid      (iss_valid[5:4]),
    .iss_data       (slice_iss_data[767:512]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  // SLICE 3, SE
  dsb_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .slice_id       (2'd3),
    .lane_valid     (bcast_valid),
    .lane_token     (bcast_token),
    .cmd_valid      (steer_valid[3]),
    .cmd_data       (steer_data),
    .crd_return     (crd_return[31:24]),
    .look_req_valid (look_req_valid[7:6]),
    .look_req_ready (look_req_ready[7:6]),
    .look_req_tile  (look_req_tile[335:252]),
    .look_req_used  (look_req_used[23:18]),
    .look_rsp_valid (look_rsp_valid[7:6]),
    .look_rsp_flags (look_rsp_flags[191:144]),
    .iss_valid      (iss_valid[7:6]),
    .iss_data       (slice_iss_data[1023:768]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // ISSUE WORDS
  // The kind bit (0) and the issue port bit of every issued word are
  // constants inside the slice, and its timing view has no arc to those
  // pins, so they are driven here instead.
  for (genvar i = 0; i < ISSUE_PORTS; i++) begin : issue
    localparam int BASE = i * COMMAND_BITS;

    assign iss_data[BASE +: QUEUE_LSB + 2] = slice_iss_data[BASE +: QUEUE_LSB + 2];
    assign iss_data[BASE + QUEUE_LSB + 2] = 1'(i % PORTS_PER_SLICE);
    assign iss_data[BASE + QUEUE_LSB + 3 +: 2] = slice_iss_data[BASE + QUEUE_LSB + 3 +: 2];
    assign iss_data[BASE + KIND_BIT] = 1'b0;
  end

  // TOP SCAN CHAINS
  // Stitched after placement.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
