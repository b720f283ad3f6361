module lcu_axil_regs (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_in_reset,

  // word accesses only, address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  output logic [1:0]          axil_bresp,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axil_arvalid,
  output logic                axil_arready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic                axil_irq,

  output lcu_pkg::desc_t      desc,
  output logic                push,
  output logic                enable,

  input  logic [2:0]          queue_count,
  input  logic                queue_full,
  input  logic                busy,
  input  logic [15:0]         done_count,
  input  logic [7:0]          tlast_error_count,
  input  logic                counts_cleared
);

  import lcu_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4C43_5501;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // word offsets
  localparam logic [5:0] A_ID = 6'h00;
  localparam logic [5:0] A_CTRL = 6'h01;
  localparam logic [5:0] A_STATUS = 6'h02;
  localparam logic [5:0] A_IRQ_STATUS = 6'h03;
  localparam logic [5:0] A_DONE_COUNT = 6'h04;
  localparam logic [5:0] A_D_CTRL = 6'h08;
  localparam logic [5:0] A_D_SKEW_ROW = 6'h09;
  localparam logic [5:0] A_D_SKEW_LOW = 6'h0A;
  localparam logic [5:0] A_W_BASE = 6'h0C;
  localparam logic [5:0] A_W_LANE = 6'h0D;
  localparam logic [5:0] A_W_SLICE = 6'h0E;
  localparam logic [5:0] A_W_COUNT = 6'h0F;
  localparam logic [5:0] A_W_STRIDE1 = 6'h10;
  localparam logic [5:0] A_W_STRIDE2 = 6'h11;
  localparam logic [5:0] A_W_STRIDE3 = 6'h12;
  localparam logic [5:0] A_W_STRIDE4 = 6'h13;
  localparam logic [5:0] A_R_BASE = 6'h14;
  localparam logic [5:0] A_R_LANE = 6'h15;
  localparam logic [5:0] A_R_SLICE = 6'h16;
  localparam logic [5:0] A_R_COUNT = 6'h17;
  localparam logic [5:0] A_R_STRIDE1 = 6'h18;
  localparam logic [5:0] A_R_STRIDE2 = 6'h19;
  localparam logic [5:0] A_R_STRIDE3 = 6'h1A;
  localparam logic [5:0] A_R_STRIDE4 = 6'h1B;
  localparam logic [5:0] A_PUSH = 6'h1C;

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  // access sequence
  // The slave offers the write channels and the read channel in turn, so that
  // it never takes two accesses at once and no ready depends on a valid.
  typedef enum logic [2:0] {
    OFFER_WRITE,
    OFFER_READ,
    WRITE_EXEC,
    WRITE_RESP,
    READ_EXEC,
    READ_RESP
  } state_t;

  state_t      state;
  logic        aw_held;
  logic        w_held;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [5:0]  read_word;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_done;
  logic read_done;

  assign axil_awready = rst_n & (state == OFFER_WRITE) & ~aw_held;
  assign axil_wready = rst_n & (state == OFFER_WRITE) & ~w_held;
  assign axil_arready = rst_n & (state == OFFER_READ);
  assign axil_bvalid = rst_n & (state == WRITE_RESP);
  assign axil_rvalid = rst_n & (state == READ_RESP);
  assign axil_rresp = OKAY;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;
  assign write_done = axil_bvalid & axil_bready;
  assign read_done = axil_rvalid & axil_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFFER_WRITE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      case (state)
        OFFER_WRITE: begin
          if ((aw_held | aw_take) & (w_held | w_take)) begin
            state <= WRITE_EXEC;
            aw_held <= 1'b0;
            w_held <= 1'b0;
          end else begin
            aw_held <= aw_held | aw_take;
            w_held <= w_held | w_take;
            if (!aw_held && !w_held && !aw_take && !w_take) begin
              state <= OFFER_READ;
            end
          end
        end
        OFFER_READ: begin
          state <= ar_take ? READ_EXEC : OFFER_WRITE;
        end
        WRITE_EXEC: begin
          state <= WRITE_RESP;
        end
        WRITE_RESP: begin
          if (write_done) begin
            state <= OFFER_READ;
          end
        end
        READ_EXEC: begin
          state <= READ_RESP;
        end
        READ_RESP: begin
          if (read_done) begin
            state <= OFFER_WRITE;
          end
        end
        default: begin
          state <= OFFER_WRITE;
        end
      endcase
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_word <= axil_awaddr[7:2];
    end
    if (w_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (ar_take) begin
      read_word <= axil_araddr[7:2];
    end
  end

  // core counts
  // Either reset clears the counts in the core domain, at a time that depends
  // on both reset synchronizers. The core flags the clear beside the counts,
  // and the flag makes 0 the reference in every cycle in which the cleared
  // counts arrive, so that the step to zero is never taken for an event.
  logic [15:0] done_delay [2];
  logic [7:0]  tlast_delay [2];
  logic [1:0]  cleared_delay;
  logic [15:0] done_seen;
  logic [7:0]  tlast_seen;
  logic [15:0] done_reference;
  logic [7:0]  tlast_reference;
  logic        done_event;
  logic        tlast_event;

  always_ff @(posedge clk) begin
    done_delay[0] <= done_count;
    done_delay[1] <= done_delay[0];
    tlast_delay[0] <= tlast_error_count;
    tlast_delay[1] <= tlast_delay[0];
    cleared_delay <= {cleared_delay[0], counts_cleared};
    done_seen <= done_delay[1];
    tlast_seen <= tlast_delay[1];
  end

  assign done_reference = cleared_delay[1] ? 16'd0 : done_seen;
  assign tlast_reference = cleared_delay[1] ? 8'd0 : tlast_seen;
  assign done_event = rst_n & (done_delay[1] != done_reference);
  assign tlast_event = rst_n & (tlast_delay[1] != tlast_reference);

  // register writes
  logic       write_exec;
  logic       push_refused;
  logic [2:0] ctrl;
  logic       irq_done;
  logic       irq_push_error;
  logic       irq_tlast_error;
  logic [1:0] write_resp;

  logic [31:0] d_ctrl;

  // descriptors that the converter does not do
  logic unsupported;

  always_comb begin
    unsupported = desc.transpose && desc.rd_transpose;
    if (desc.transpose && desc.pixels && (desc.elem16 ? desc.channels[0] == 1'b0 : desc.channels[1:0] != 2'b11)) begin
      unsupported = 1'b1;
    end
    if (desc.elem16 && (desc.transpose || desc.rd_transpose) && desc.channels[5]) begin
      unsupported = 1'b1;
    end
  end

  assign write_exec = (state == WRITE_EXEC);
  assign push_refused = queue_full | core_in_reset | unsupported;
  assign d_ctrl = {9'd0, desc.rd_transpose, desc.channels, 1'b0, desc.last_bytes, desc.pixels, desc.group, desc.elem16,
                   desc.transpose, desc.drain};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= '0;
      desc <= '0;
    end else if (write_exec) begin
      case (write_word)
        A_CTRL: ctrl <= 3'(merge_bytes(32'(ctrl), write_data, write_strobe));
        A_D_CTRL: begin
          if (write_strobe[0]) begin
            desc.drain <= write_data[0];
            desc.transpose <= write_data[1];
            desc.elem16 <= write_data[2];
            desc.group <= write_data[6:3];
            desc.pixels <= write_data[7];
          end
          if (write_strobe[1]) begin
            desc.last_bytes <= write_data[14:8];
          end
          if (write_strobe[2]) begin
            desc.channels <= write_data[21:16];
            desc.rd_transpose <= write_data[22];
          end
        end
        A_D_SKEW_ROW: desc.skew_row <= merge_bytes(desc.skew_row, write_data, write_strobe);
        A_D_SKEW_LOW: desc.skew_low <= 6'(merge_bytes(32'(desc.skew_low), write_data, write_strobe));
        A_W_BASE: desc.w_base <= addr_t'(merge_bytes(32'(desc.w_base), write_data, write_strobe));
        A_W_LANE: {desc.w_pairs, desc.w_lane} <= 16'(merge_bytes(32'({desc.w_pairs, desc.w_lane}), write_data, write_strobe));
        A_W_SLICE: desc.w_slice <= addr_t'(merge_bytes(32'(desc.w_slice), write_data, write_strobe));
        A_W_COUNT: desc.w_count <= merge_bytes(desc.w_count, write_data, write_strobe);
        A_W_STRIDE1: desc.w_stride1 <= addr_t'(merge_bytes(32'(desc.w_stride1), write_data, write_strobe));
        A_W_STRIDE2: desc.w_stride2 <= addr_t'(merge_bytes(32'(desc.w_stride2), write_data, write_strobe));
        A_W_STRIDE3: desc.w_stride3 <= addr_t'(merge_bytes(32'(desc.w_stride3), write_data, write_strobe));
        A_W_STRIDE4: desc.w_stride4 <= addr_t'(merge_bytes(32'(desc.w_stride4), write_data, write_strobe));
        A_R_BASE: desc.r_base <= addr_t'(merge_bytes(32'(desc.r_base), write_data, write_strobe));
        A_R_LANE: {desc.r_pairs, desc.r_lane} <= 16'(merge_bytes(32'({desc.r_pairs, desc.r_lane}), write_data, write_strobe));
        A_R_SLICE: desc.r_slice <= addr_t'(merge_bytes(32'(desc.r_slice), write_data, write_strobe));
        A_R_COUNT: desc.r_count <= merge_bytes(desc.r_count, write_data, write_strobe);
        A_R_STRIDE1: desc.r_stride1 <= addr_t'(merge_bytes(32'(desc.r_stride1), write_data, write_strobe));
        A_R_STRIDE2: desc.r_stride2 <= addr_t'(merge_bytes(32'(desc.r_stride2), write_data, write_strobe));
        A_R_STRIDE3: desc.r_stride3 <= addr_t'(merge_bytes(32'(desc.r_stride3), write_data, write_strobe));
        A_R_STRIDE4: desc.r_stride4 <= addr_t'(merge_bytes(32'(desc.r_stride4), write_data, write_strobe));
        default: begin
        end
      endcase
    end
  end

  assign enable = ctrl[0];

  // push and its response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= write_exec & (write_word == A_PUSH) & ~push_refused;
    end
  end

  // BRESP is reset, so that no handshake output of the slave is unknown after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_resp <= OKAY;
    end else if (write_exec) begin
      write_resp <= (write_word == A_PUSH && push_refused) ? SLVERR : OKAY;
    end
  end

  assign axil_bresp = write_resp;

  // interrupt status, an event wins over a clear in the same cycle
  logic [2:0] irq_clear;

  assign irq_clear = (write_exec && write_word == A_IRQ_STATUS && write_strobe[0]) ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
      irq_push_error <= 1'b0;
      irq_tlast_error <= 1'b0;
    end else begin
      irq_done <= done_event | (irq_done & ~irq_clear[0]);
      irq_push_error <= (write_exec & (write_word == A_PUSH) & push_refused) | (irq_push_error & ~irq_clear[1]);
      irq_tlast_error <= tlast_event | (irq_tlast_error & ~irq_clear[2]);
    end
  end

  assign axil_irq = (irq_done & ctrl[1]) | ((irq_push_error | irq_tlast_error) & ctrl[2]);

  // register reads
  logic [31:0] read_value;

  always_comb begin
    case (read_word)
      A_ID: read_value = ID_VALUE;
      A_CTRL: read_value = 32'(ctrl);
      A_STATUS: read_value = 32'({queue_count, core_in_reset, queue_count == 3'd0, queue_full, busy});
      A_IRQ_STATUS: read_value = 32'({irq_tlast_error, irq_push_error, irq_done});
      A_DONE_COUNT: read_value = 32'(done_count);
      A_D_CTRL: read_value = d_ctrl;
      A_D_SKEW_ROW: read_value = desc.skew_row;
      A_D_SKEW_LOW: read_value = 32'(desc.skew_low);
      A_W_BASE: read_value = 32'(desc.w_base);
      A_W_LANE: read_value = 32'({desc.w_pairs, desc.w_lane});
      A_W_SLICE: read_value = 32'(desc.w_slice);
      A_W_COUNT: read_value = desc.w_count;
      A_W_STRIDE1: read_value = 32'(desc.w_stride1);
      A_W_STRIDE2: read_value = 32'(desc.w_stride2);
      A_W_STRIDE3: read_value = 32'(desc.w_stride3);
      A_W_STRIDE4: read_value = 32'(desc.w_stride4);
      A_R_BASE: read_value = 32'(desc.r_base);
      A_R_LANE: read_value = 32'({desc.r_pairs, desc.r_lane});
      A_R_SLICE: read_value = 32'(desc.r_slice);
      A_R_COUNT: read_value = desc.r_count;
      A_R_STRIDE1: read_value = 32'(desc.r_stride1);
      A_R_STRIDE2: read_value = 32'(desc.r_stride2);
      A_R_STRIDE3: read_value = 32'(desc.r_stride3);
      A_R_STRIDE4: read_value = 32'(desc.r_stride4);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == READ_EXEC) begin
      axil_rdata <= read_value;
    end
  end

endmodule
