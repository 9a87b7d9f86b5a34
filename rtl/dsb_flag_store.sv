// Sixteen flag banks with their lane write multiplexers and the reset sweep.
module dsb_flag_store
  import dsb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   lane_valid,
  input  logic [2*LANE_BITS-1:0]       lane_token,
  input  logic [2*4-1:0]               lane_bank,
  input  logic [BANKS-1:0]             read_enable,
  input  logic [BANKS*7-1:0]           read_address,
  output logic [BANKS*BANK_BITS-1:0]   read_data,
  output logic                         sweep_done_next
);

  logic                 sweep_active_q;
  logic [6:0]           sweep_row_q;
  logic                 sweep_last;
  logic [6:0]           lane_row [2];
  logic [1:0]           lane_parity;
  logic [BANK_BITS-1:0] lane_bit [2];
  logic [BANKS-1:0]     write_enable;
  logic [6:0]           write_address [BANKS];
  logic [BANK_BITS-1:0] write_mask [BANKS];
  logic [BANK_BITS-1:0] write_data [BANKS];

  // RESET SWEEP
  assign sweep_last = (sweep_row_q == 7'(BANK_ROWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_row_q <= 7'd0;
    end else if (sweep_active_q) begin
      sweep_active_q <= ~sweep_last;
      sweep_row_q <= sweep_row_q + 7'd1;
    end
  end

  assign sweep_done_next = rst_n & (~sweep_active_q | sweep_last);

  // LANE DECODE
  for (genvar l = 0; l < 2; l++) begin : lane
    logic [LANE_BITS-1:0] token;
    logic [5:0]           bit_index;

    assign token = lane_token[l*LANE_BITS +: LANE_BITS];
    assign bit_index = {flag_group(token[TILE_BITS-1:0]), token[TILE_BITS +: REGION_BITS]};
    assign lane_row[l] = flag_row(token[TILE_BITS-1:0]);
    assign lane_parity[l] = token[LANE_BITS-1];
    assign lane_bit[l] = BANK_BITS'(1) << bit_index;
  end

  // BANK WRITE PORTS
  // Both lanes can meet in one bank only on one row, so one write address
  // serves them and their mask bits are merged.
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic select_first;
    logic select_second;

    assign select_first = lane_valid[0] & (lane_bank[3:0] == 4'(b));
    assign select_second = lane_valid[1] & (lane_bank[7:4] == 4'(b));
    assign write_enable[b] = sweep_active_q | select_first | select_second;
    assign write_address[b] = sweep_active_q ? sweep_row_q : (select_first ? lane_row[0] : lane_row[1]);
    assign write_mask[b] = {BANK_BITS{sweep_active_q}} | ({BANK_BITS{select_first}} & lane_bit[0]) | ({BANK_BITS{select_second}} & lane_bit[1]);
    assign write_data[b] = ({BANK_BITS{select_first & lane_parity[0]}} & lane_bit[0]) | ({BANK_BITS{select_second & lane_parity[1]}} & lane_bit[1]);
  end

  // BANKS
  dsb_sram_2p u_bank_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[6:0]),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  dsb_sram_2p u_bank_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[13:7]),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  dsb_sram_2p u_bank_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[20:14]),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  dsb_sram_2p u_bank_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[27:21]),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  dsb_sram_2p u_bank_4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[34:28]),
    .read_data     (read_data[319:256]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .write_mask    (write_mask[4])
  );

  dsb_sram_2p u_bank_5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[41:35]),
    .read_data     (read_data[383:320]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .write_mask    (write_mask[5])
  );

  dsb_sram_2p u_bank_6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[48:42]),
    .read_data     (read_data[447:384]),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .write_mask    (write_mask[6])
  );

  dsb_sram_2p u_bank_7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[55:49]),
    .read_data     (read_data[511:448]),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .write_mask    (write_mask[7])
  );

  dsb_sram_2p u_bank_8 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[8]),
    .read_address  (read_address[62:56]),
    .read_data     (read_data[575:512]),
    .write_enable  (write_enable[8]),
    .write_address (write_address[8]),
    .write_data    (write_data[8]),
    .write_mask    (write_mask[8])
  );

  dsb_sram_2p u_bank_9 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[9]),
    .read_address  (read_address[69:63]),
    .read_data     (read_data[639:576]),
    .write_enable  (write_enable[9]),
    .write_address (write_address[9]),
    .write_data    (write_data[9]),
    .write_mask    (write_mask[9])
  );

  dsb_sram_2p u_bank_10 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[10]),
    .read_address  (read_address[76:70]),
    .read_data     (read_data[703:640]),
    .write_enable  (write_enable[10]),
    .write_address (write_address[10]),
    .write_data    (write_data[10]),
    .write_mask    (write_mask[10])
  );

  dsb_sram_2p u_bank_11 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[11]),
    .read_address  (read_address[83:77]),
    .read_data     (read_data[767:704]),
    .write_enable  (write_enable[11]),
    .write_address (write_address[11]),
    .write_data    (write_data[11]),
    .write_mask    (write_mask[11])
  );

  dsb_sram_2p u_bank_12 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[12]),
    .read_address  (read_address[90:84]),
    .read_data     (read_data[831:768]),
    .write_enable  (write_enable[12]),
    .write_address (write_address[12]),
    .write_data    (write_data[12]),
    .write_mask    (write_mask[12])
  );

  dsb_sram_2p u_bank_13 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[13]),
    .read_address  (read_address[97:91]),
    .read_data     (read_data[895:832]),
    .write_enable  (write_enable[13]),
    .write_address (write_address[13]),
    .write_data    (write_data[13]),
    .write_mask    (write_mask[13])
  );

  dsb_sram_2p u_bank_14 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[14]),
    .read_address  (read_address[104:98]),
    .read_data     (read_data[959:896]),
    .write_enable  (write_enable[14]),
    .write_address (write_address[14]),
    .write_data    (write_data[14]),
    .write_mask    (write_mask[14])
  );

  dsb_sram_2p u_bank_15 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read_enable[15]),
    .read_address  (read_address[111:105]),
    .read_data     (read_data[1023:960]),
    .write_enable  (write_enable[15]),
    .write_address (write_address[15]),
    .write_data    (write_data[15]),
    .write_mask    (write_mask[15])
  );

endmodule
