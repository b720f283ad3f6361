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
  input  logic [1:0]   ct_place,
  input  logic         ct_wide,
  input  logic         elem16,
  input  logic         turn_fill,
  input  logic [2:0]   turn_index,
  input  logic         turn_wide,
  input  logic [255:0] turn_data,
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
  logic [1:0] command_place;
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
    command_place <= ct_place;
    command_wide <= ct_wide;
  end

  // staging pins
  logic         store;
  logic [255:0] store_data;

  assign store = ct_go && command_write;
  assign store_data = command_src ? drain_data : vec_data;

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
      stage_wd <= store_data;
    end
  end

  // read pipeline: the row is in the macro output two edges after the pins,
  // and the byte enables are decoded on the way to keep the fill path short
  logic       fill_issue;
  logic [5:0] issue_row;
  logic       issue_elem16;
  logic       issue_pixel;
  logic [2:0] issue_position;
  logic [1:0] issue_place;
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
    issue_place <= command_place;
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
            fill_enable[k][c] <= fill_issue && (issue_wide ? 2'(k) == issue_place && 3'(c & 6) == issue_position
              : 1'(k / 2) == issue_place[0] && 3'(c) == issue_position);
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
  // pair byte 8k + c of pair m into block 16h + m for a window in half h
  // (8h + m in quarter h for two-byte elements), the first pixel's bytes from the write data on the edge that
  // stores them and the second's from the read data. A gather beat of a
  // read-side transpose, once its last pass has completed the beat in the
  // output assembly register, puts byte c of lane q's block into position g
  // of block 4c + q (bytes 2i and 2i+1 into block 4i + q for two-byte
  // elements), so that release index c gives channel c of every pixel.
  // Each fill goes through one word: block x takes byte x of it, or bytes 2x
  // and 2x + 1 (modulo 32) for two-byte elements. The last two reads of a pixel group
  // fill the register on the same edges as the first two captures of the
  // next group, so each half of the word has its own source.
  logic [7:0]   block_byte [32][8];
  logic         capture;
  logic [7:0]   capture_enable [4];
  logic [255:0] fill_word;
  logic         word_wide;

  assign capture = store && command_pixel;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 8; c++) begin
        capture_enable[k][c] = capture && (command_wide ? 2'(k) == command_place && 3'(c & 6) == command_position
          : 1'(k / 2) == command_place[0] && 3'(c) == command_position);
      end
    end
  end

  // one-hot selects of the fill word's sources
  logic [1:0] take_capture;
  logic       take_turn8;
  logic       take_turn16;
  logic       take_pixel8;
  logic       take_pixel16;
  logic       take_row;

  always_comb begin
    word_wide = capture ? command_wide : (turn_fill ? turn_wide : fill_wide);
    for (int h = 0; h < 2; h++) begin
      take_capture[h] = capture && command_place[0] == 1'(h);
    end
    take_turn8 = !capture && turn_fill && !turn_wide;
    take_turn16 = !capture && turn_fill && turn_wide;
    take_pixel8 = !turn_fill && fill_pixel && !fill_wide;
    take_pixel16 = !turn_fill && fill_pixel && fill_wide;
    take_row = !turn_fill && !fill_pixel;
    for (int b = 0; b < 32; b++) begin
      if (take_capture[b / 16]) begin
        fill_word[8*b +: 8] = command_wide ? store_data[8*(4*((b%16)/2)+b%2) +: 8] : store_data[8*(2*(b%16)) +: 8];
      end else begin
        fill_word[8*b +: 8] = ({8{take_turn8}} & turn_data[8*(8*(b%4)+b/4) +: 8])
          | ({8{take_turn16}} & turn_data[8*(8*((b/2)%4)+2*(b/8)+b%2) +: 8])
          | ({8{take_pixel8}} & stage_rd[8*(2*(b%16)+1) +: 8])
          | ({8{take_pixel16}} & stage_rd[8*(4*((b%16)/2)+2+b%2) +: 8])
          | ({8{take_row}} & stage_rd[8*b +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 32; x++) begin
      for (int c = 0; c < 8; c++) begin
        if (capture_enable[x / 8][c] || fill_enable[x / 8][c]
            || (turn_fill && (turn_wide ? x < 16 && 3'(c / 2) == turn_index : 3'(c) == turn_index))) begin
          if (word_wide) begin
            block_byte[x][c] <= fill_word[8*((2*x+c%2)%32) +: 8];
          end else begin
            block_byte[x][c] <= fill_word[8*x +: 8];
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
