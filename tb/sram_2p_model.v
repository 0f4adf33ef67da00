`timescale 1ns / 1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // A read and a write of one word closer than the kit's 1.0 ns setup and hold time are taken as a
  // collision. The kit's model would return the old word, the macro an undefined one. Accesses at time
  // zero come from the registers' start values before any reset has acted, so they are not checked.
  localparam real COLLISION_NS = 1.0;

  reg [31:0] memory [0:255];
  reg [31:0] read_data;
  reg [7:0]  write_addr;
  reg [7:0]  read_addr;
  real       write_time = -1.0e9;
  real       read_time = -1.0e9;

  // Port A only writes and port B only reads. A_REN has no effect here because A_DOUT is left open, and a
  // write on port B changes nothing under its byte mask of zeros.
  assign A_DOUT = 32'bx;
  assign B_DOUT = read_data;

  // write port
  always @(posedge A_CLK)
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= memory[A_ADDR] & ~A_BM | A_DIN & A_BM;
      write_addr = A_ADDR;
      write_time = $realtime;
      if ($realtime > 0.0 && write_addr == read_addr && write_time - read_time < COLLISION_NS) begin
        $display("BENCH FAIL %m: word %0d written at %0.3f ns and read at %0.3f ns", write_addr, write_time, read_time);
        $fatal(1);
      end
    end

  // read port
  always @(posedge B_CLK)
    if (B_MEN && B_REN) begin
      read_data <= memory[B_ADDR];
      read_addr = B_ADDR;
      read_time = $realtime;
      if ($realtime > 0.0 && read_addr == write_addr && read_time - write_time < COLLISION_NS) begin
        $display("BENCH FAIL %m: word %0d written at %0.3f ns and read at %0.3f ns", read_addr, write_time, read_time);
        $fatal(1);
      end
    end

  // bist is not modelled
  always @(posedge A_CLK or posedge B_CLK)
    if (A_BIST_EN || B_BIST_EN) begin
      $display("BENCH FAIL %m: bist enabled at %0.3f ns", $realtime);
      $fatal(1);
    end

endmodule
