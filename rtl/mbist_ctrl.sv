// March C- sequencer that drives every memory collar over a shared command bus.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       dp_rst,
  input  logic [7:0] fail,
  output logic       busy,
  output logic       done,
  output logic       refused,
  output logic [7:0] fail_map,
  output logic       cmd_run,
  output logic       cmd_clear,
  output logic       cmd_en,
  output logic       cmd_valid,
  output logic       cmd_write,
  output logic       cmd_value,
  output logic       cmd_background,
  output logic [9:0] cmd_addr
);

  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    MARCH,
    DISABLE,
    DRAIN
  } state_t;

  state_t      state_q;
  logic [2:0]  element_q;      // March element 0 to 5
  logic        op_q;           // second operation of a two-operation element
  logic [1:0]  drain_q;
  logic        accept;
  logic        sequencer_clk;
  logic        two_ops;
  logic        descending;
  logic        element_end;
  logic        last_op;
  logic [9:0]  first_addr_next;

  // START
  assign accept = start & dp_rst & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= start & ~(dp_rst & ~busy);
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_en <= 1'b0;
      cmd_valid <= 1'b0;
      drain_q <= '0;
      fail_map <= '0;
    end else begin
      done <= 1'b0;
      cmd_clear <= 1'b0;
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= ENABLE;
            busy <= 1'b1;
            cmd_clear <= 1'b1;
            cmd_en <= 1'b1;
          end
        end
        ENABLE: begin
          state_q <= MARCH;
          cmd_valid <= 1'b1;
        end
        MARCH: begin
          if (last_op) begin
            state_q <= DISABLE;
            cmd_valid <= 1'b0;
          end
        end
        DISABLE: begin
          state_q <= DRAIN;
          cmd_en <= 1'b0;
          drain_q <= '0;
        end
        default: begin
          // Wait for the last read to be compared before the result is taken.
          if (drain_q == 2'd2) begin
            state_q <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail_map <= fail;
          end else begin
            drain_q <= drain_q + 2'd1;
          end
        end
      endcase
    end
  end

  assign cmd_run = busy;

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign two_ops = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign element_end = (descending ? (cmd_addr == 10'd0) : (cmd_addr == 10'd1023)) & (op_q | ~two_ops);
  assign last_op = element_end & (element_q == 3'd5) & cmd_background;
  assign first_addr_next = ((element_q == 3'd2) | (element_q == 3'd3)) ? 10'd1023 : 10'd0;

  assign cmd_write = (element_q == 3'd0) | op_q;
  assign cmd_value = ((element_q == 3'd1) | (element_q == 3'd3)) ? op_q : (((element_q == 3'd2) | (element_q == 3'd4)) & ~op_q);

  // The gate is open in reset so that its flops also take their reset in simulators that act on reset edges only.
  cell_clock_gate u_sequencer_gate (
    .clk_in(clk),
    .enable(accept | busy | ~rst_n),
    .test_enable(scan_en),
    .clk_out(sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      op_q <= 1'b0;
      cmd_addr <= '0;
      cmd_background <= 1'b0;
    end else if (accept) begin
      element_q <= '0;
      op_q <= 1'b0;
      cmd_addr <= '0;
      cmd_background <= 1'b0;
    end else if (cmd_valid) begin
      if (two_ops & ~op_q) begin
        op_q <= 1'b1;
      end else if (!element_end) begin
        op_q <= 1'b0;
        cmd_addr <= descending ? cmd_addr - 10'd1 : cmd_addr + 10'd1;
      end else if (element_q != 3'd5) begin
        op_q <= 1'b0;
        element_q <= element_q + 3'd1;
        cmd_addr <= first_addr_next;
      end else begin
        op_q <= 1'b0;
        element_q <= '0;
        cmd_addr <= '0;
        cmd_background <= 1'b1;
      end
    end
  end

endmodule
