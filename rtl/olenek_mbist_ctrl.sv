// Memory BIST controller for the sixteen bank macros. A synchronized rising
// edge of bist_start while bist_en is high runs March C- on port A and then on
// port B, each with a solid and a checkerboard background, the checkerboard
// pass followed by one masked-write element. bist_done is sampled high 11,277
// cycles after the first edge that samples bist_start high. The operations are
// broadcast to the bank collars, which compare read data themselves and keep a
// sticky fail bit that comes back here.
module olenek_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_fall,

  // mode and test pins
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // sticky fail bits of the collars, u banks 0 to 7, v banks 8 to 15
  input  logic [15:0] bank_fail,
  output logic [15:0] fail,

  // Broadcast to the collars, launched on the falling edge, one operation per
  // cycle. mbist_run holds the macros in BIST mode, mbist_port selects port B,
  // and the background is solid or checkerboard (mbist_checker), inverted by
  // mbist_invert. A masked write stores the inverse under a mask of
  // alternating bits.
  output logic        mbist_run,
  output logic        mbist_clear,
  output logic        mbist_port,
  output logic        mbist_read,
  output logic        mbist_write,
  output logic [7:0]  mbist_addr,
  output logic        mbist_checker,
  output logic        mbist_invert,
  output logic        mbist_mask
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    DONE
  } state_t;

  // The macro takes no access in the cycle before or after its BIST enable
  // changes, and the last compare lands five cycles after its read.
  localparam logic [3:0] ENTER_CYCLES = 4'd2;
  localparam logic [3:0] LEAVE_CYCLES = 4'd8;

  logic       start_sync;
  logic       start_seen;
  logic       start;
  state_t     state;
  logic [3:0] wait_count;
  logic       port;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [7:0] addr;

  logic       two_ops;
  logic       down;
  logic       last_op;
  logic       last_addr;
  logic       last_element;
  logic       next_down;
  logic       op_read;
  logic       op_write;
  logic       op_invert;
  logic       op_mask;

  // start request
  olenek_sync u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_start),
    .q(start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign start = bist_en & start_sync & ~start_seen;

  // March elements
  //   0 up w0      1 up r0 w1   2 up r1 w0   3 down r0 w1
  //   4 down r1 w0 5 up r0      6 up wm rm (checkerboard only)
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign last_op = ~two_ops | second;
  assign last_addr = down ? (addr == 8'd0) : (addr == 8'd255);
  assign last_element = checkerboard ? (element == 3'd6) : (element == 3'd5);

  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    op_invert = 1'b0;
    op_mask = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
      end
      3'd1, 3'd3: begin
        op_read = ~second;
        op_write = second;
        op_invert = second;
      end
      3'd2, 3'd4: begin
        op_read = ~second;
        op_write = second;
        op_invert = ~second;
      end
      3'd5: begin
        op_read = 1'b1;
      end
      default: begin
        op_write = ~second;
        op_read = second;
        op_mask = 1'b1;
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      port <= 1'b0;
      checkerboard <= 1'b0;
      element <= '0;
      second <= 1'b0;
      addr <= '0;
    end else if (!bist_en && state != DONE) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, DONE: begin
          if (start) begin
            state <= ENTER;
            wait_count <= ENTER_CYCLES;
            port <= 1'b0;
            checkerboard <= 1'b0;
            element <= '0;
            second <= 1'b0;
            addr <= '0;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 8'd1 : addr + 8'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              addr <= next_down ? 8'd255 : 8'd0;
            end else begin
              element <= '0;
              addr <= '0;
              checkerboard <= ~checkerboard;
              if (checkerboard) begin
                port <= 1'b1;
              end
              if (checkerboard && port) begin
                state <= LEAVE;
                wait_count <= LEAVE_CYCLES;
              end
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The broadcast launches on the falling edge, and the collars register it on
  // the next one, so it has a whole cycle to cross the die.
  always_ff @(negedge clk or negedge rst_n_fall) begin
    if (!rst_n_fall) begin
      mbist_run <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_port <= 1'b0;
      mbist_read <= 1'b0;
      mbist_write <= 1'b0;
      mbist_addr <= '0;
      mbist_checker <= 1'b0;
      mbist_invert <= 1'b0;
      mbist_mask <= 1'b0;
    end else begin
      mbist_run <= bist_en & (state == ENTER || state == MARCH || state == LEAVE);
      mbist_clear <= start;
      mbist_port <= port;
      mbist_read <= bist_en & (state == MARCH) & op_read;
      mbist_write <= bist_en & (state == MARCH) & op_write;
      mbist_addr <= addr;
      mbist_checker <= checkerboard;
      mbist_invert <= op_invert;
      mbist_mask <= op_mask;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      fail <= bank_fail;
      if (start) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (state == LEAVE && wait_count == 4'd1 && bist_en) begin
        bist_done <= 1'b1;
        bist_fail <= |fail;
      end
    end
  end

endmodule
