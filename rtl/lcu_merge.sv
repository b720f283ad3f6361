module lcu_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] pieces,
  input  logic [3:0]   tail_present,
  input  logic [3:0]   head_present,
  input  logic [47:0]  tail_block,
  input  logic [47:0]  head_block,
  input  logic [11:0]  offset,
  input  logic         half,
  input  logic         partial,
  input  logic [3:0]   chain,
  input  logic         go,
  input  logic         flush,
  input  logic [511:0] bank_rd,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [3:0]   bank_half,
  output logic [31:0]  bank_addr,
  output logic [255:0] bank_wd,
  output logic [7:0]   credit_return
);

  import lcu_pkg::*;

  xw_bus_t     bus;
  logic [63:0] lane_data [4];
  logic [7:0]  lane_keep [4];

  // unpack the exchange bytes of each bank lane
  always_comb begin
    bus = pieces;
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 8; p++) begin
        lane_data[q][8*p +: 8] = bus[8*q+p].data;
        lane_keep[q][p] = bus[8*q+p].keep;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_lane
    lcu_merge_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .piece_data    (lane_data[q]),
      .piece_keep    (lane_keep[q]),
      .tail_present  (tail_present[q]),
      .head_present  (head_present[q]),
      .tail_block    (tail_block[12*q +: 12]),
      .head_block    (head_block[12*q +: 12]),
      .offset        (offset[3*q +: 3]),
      .half          (half),
      .partial       (partial),
      .chain         (chain[q]),
      .go            (go),
      .flush         (flush),
      .bank_rd_a     (bank_rd[128*q +: 64]),
      .bank_rd_b     (bank_rd[128*q+64 +: 64]),
      .bank_ce       (bank_ce[q]),
      .bank_we       (bank_we[q]),
      .bank_half     (bank_half[q]),
      .bank_addr     (bank_addr[8*q +: 8]),
      .bank_wd       (bank_wd[64*q +: 64]),
      .credit_return (credit_return[2*q +: 2])
    );
  end

endmodule
