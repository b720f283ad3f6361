module lcu_corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] vec_data,
  input  logic [255:0] drain_data,
  input  logic         ct_write,
  input  logic         ct_read,
  input  logic [5:0]   ct_row,
  input  logic         ct_src,
  input  logic         ct_go,
  input  logic         ct_pixel,
  input  logic [2:0]   ct_position,
  input  logic         ct_half,
  input  logic         ct_wide,
  input  logic         elem16,
  input  logic [2:0]   release_beat,
  output logic [255:0] release_data,
  output logic         stage_ce,
  output logic         stage_we,
  output logic [5:0]   stage_addr,
  output logic [255:0] stage_wd,
  input  logic [255:0] stage_rd
);

  // command register, loaded with the input data registers
  logic       command_write;
  logic       command_read;
  logic [5:0] command_row;
  logic       command_src;
  logic       command_pixel;
  logic [2:0] command_position;
  logic       command_half;
  logic       command_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_write <= ct_write;
      command_read <= ct_read;
    end
  end

  always_ff @(posedge clk) begin
    command_row <= ct_row;
    command_src <= ct_src;
    command_pixel <= ct_pixel;
    command_position <= ct_position;
    command_half <= ct_half;
    command_wide <= ct_wide;
  end

  // staging pins
  logic store;

  assign store = ct_go && command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ce <= 1'b0;
    end else begin
      stage_ce <= store || command_read;
    end
  end

  always_ff @(posedge clk) begin
    if (store || command_read) begin
      stage_we <= store;
      stage_addr <= command_row;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      stage_wd <= command_src ? drain_data : vec_data;
    end
  end

  // capture of a pixel transpose's first pixels from the write data, one
  // edge after the staging pins take it
  logic       capture_go;
  logic [2:0] capture_position;
  logic       capture_half;
  logic       capture_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_go <= 1'b0;
    end else begin
      capture_go <= store && command_pixel;
    end
  end

  always_ff @(posedge clk) begin
    capture_position <= command_position;
    capture_half <= command_half;
    capture_wide <= command_wide;
  end

  // read pipeline: the row is in the macro output two edges after the pins,
  // and the byte enables are decoded on the way to keep the fill path short
  logic       fill_issue;
  logic [5:0] issue_row;
  logic       issue_elem16;
  logic       issue_pixel;
  logic [2:0] issue_position;
  logic       issue_half;
  logic       issue_wide;
  logic [7:0] fill_enable [4];
  logic       fill_pixel;
  logic       fill_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_issue <= 1'b0;
    end else begin
      fill_issue <= command_read && !store;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= command_row;
    issue_elem16 <= elem16;
    issue_pixel <= command_pixel;
    issue_position <= command_position;
    issue_half <= command_half;
    issue_wide <= command_wide;
  end

  // fill_enable[k] serves blocks 8k to 8k+7, one bit for each byte position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        fill_enable[k] <= 8'h00;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 8; c++) begin
          if (issue_pixel) begin
            fill_enable[k][c] <= fill_issue && 1'(k / 2) == issue_half && (issue_wide ? k % 2 == 0 && 3'(c & 6) == issue_position : 3'(c) == issue_position);
          end else if (issue_elem16) begin
            fill_enable[k][c] <= fill_issue && k < 2 && issue_row == 6'(c / 2);
          end else begin
            fill_enable[k][c] <= fill_issue && issue_row == 6'(c);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_pixel <= issue_pixel;
    fill_wide <= issue_pixel ? issue_wide : issue_elem16;
  end

  // corner-turn register: block x, byte c
  // Group transposes put channel c of pixel x there. Pixel transposes put
  // pair byte 8k + c of pair m into block 16h + m, the first pixel's bytes
  // from the write data and the second's from the read data.
  logic [7:0] block_byte [32][8];
  logic [7:0] capture_enable [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 8; c++) begin
        capture_enable[k][c] = capture_go && 1'(k / 2) == capture_half
          && (capture_wide ? k % 2 == 0 && 3'(c & 6) == capture_position : 3'(c) == capture_position);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 32; x++) begin
      for (int c = 0; c < 8; c++) begin
        if (capture_enable[x / 8][c]) begin
          block_byte[x][c] <= capture_wide ? stage_wd[8*(4*(x%8)+c%2) +: 8] : stage_wd[8*(2*(x%16)) +: 8];
        end else if (fill_enable[x / 8][c]) begin
          if (fill_pixel) begin
            block_byte[x][c] <= fill_wide ? stage_rd[8*(4*(x%8)+2+c%2) +: 8] : stage_rd[8*(2*(x%16)+1) +: 8];
          end else begin
            block_byte[x][c] <= fill_wide ? stage_rd[8*(2*(x%16)+c%2) +: 8] : stage_rd[8*x +: 8];
          end
        end
      end
    end
  end

  // release: source lane q takes block 4r+q
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 8; c++) begin
        release_data[64*q+8*c +: 8] = block_byte[{release_beat, 2'(q)}][c];
      end
    end
  end

endmodule
