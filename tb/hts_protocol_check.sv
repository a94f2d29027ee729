// ------------------------------------------------------------------
// hts_protocol_check.sv: stream and register-port protocol assertions
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hts_protocol_check #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                judge_core,
  input  logic [LANES-1:0]    pix_valid,
  input  logic [36*LANES-1:0] pix_data,
  input  logic [LANES-1:0]    pix_ready,
  input  logic [LANES-1:0]    drop_valid,
  input  logic [16*LANES-1:0] drop_code,
  input  logic [LANES-1:0]    drop_ready,
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                judge_reg,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  input  logic                reg_ack,
  input  logic [31:0]         reg_rdata,
  output int                  error_count
);

  initial error_count = 0;

  // ------------------------------------------------------------------
  // Valid/ready streams
  // ------------------------------------------------------------------

  // A core reset shorter than a clk period falls between two edges, where
  // no sampled rst_n shows it, and it ends the beat on offer.
  logic core_cut;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_cut <= 1'b1;
    end else begin
      core_cut <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    pixel_held: assert property (@(posedge clk) disable iff (!rst_n || !judge_core)
      pix_valid[lane] && !pix_ready[lane]
      |=> core_cut || (pix_valid[lane] && $stable(pix_data[36*lane +: 36])))
    else begin
      error_count++;
      $display("ERROR %0t ns: lane %0d pixel dropped or changed before it was taken", $realtime, lane);
    end

    code_held: assert property (@(posedge clk) disable iff (!rst_n || !judge_core)
      drop_valid[lane] && !drop_ready[lane]
      |=> core_cut || (drop_valid[lane] && $stable(drop_code[16*lane +: 16])))
    else begin
      error_count++;
      $display("ERROR %0t ns: lane %0d drop code withdrawn or changed before it was taken", $realtime, lane);
    end

  end

  // ------------------------------------------------------------------
  // Four-phase register port
  // ------------------------------------------------------------------

  // The controller may lower the request in the cycle its acknowledge is
  // first sampled high, so each rule below is written on sampled values.
  request_held: assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !judge_reg)
    reg_req && !reg_ack
    |=> reg_ack || (reg_req && $stable(reg_write) && $stable(reg_addr) && $stable(reg_wdata)))
  else begin
    error_count++;
    $display("ERROR %0t ns: request withdrawn or changed before its acknowledge", $realtime);
  end

  request_after_idle: assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !judge_reg)
    $rose(reg_req) |-> !reg_ack)
  else begin
    error_count++;
    $display("ERROR %0t ns: request raised while the acknowledge was still high", $realtime);
  end

  acknowledge_for_request: assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !judge_reg)
    $rose(reg_ack) |-> $past(reg_req))
  else begin
    error_count++;
    $display("ERROR %0t ns: acknowledge raised with no request pending", $realtime);
  end

  acknowledge_held: assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !judge_reg)
    $fell(reg_ack) |-> !$past(reg_req))
  else begin
    error_count++;
    $display("ERROR %0t ns: acknowledge fell before the request was lowered", $realtime);
  end

  read_data_held: assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !judge_reg)
    reg_ack && $past(reg_ack) |-> $stable(reg_rdata))
  else begin
    error_count++;
    $display("ERROR %0t ns: read data changed while the acknowledge was high", $realtime);
  end

endmodule
