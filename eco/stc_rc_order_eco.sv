// Read-clear ordering as an ECO patch on the release 1.0 netlist.
//
// Inputs ending in _n are the inverting outputs of release 1.0 registers, and
// the ready inputs are the buffered ports.
// The empty inputs are the release 1.0 nets that are high while a queue is
// empty, and the patch sends them on with the holds ORed in.
module stc_rc_order_eco
  import stc_pkg::*;
(
  input  logic                       clk,
  input  logic                       hub_rst,

  input  logic [NUM_BANKS-1:0]       s3_new_n,
  input  logic [NUM_BANKS-1:0][1:0]  s3_opcode_n,
  input  logic [NUM_BANKS-1:0]       s3_packet_carry_n,
  input  logic [NUM_BANKS-1:0]       s3_byte_carry_n,

  input  logic [NUM_BANKS-1:0][1:0]  spill_write_ptr_n,
  input  logic [NUM_BANKS-1:0][1:0]  spill_read_ptr_n,
  input  logic [NUM_BANKS-1:0][2:0]  spill_count_n,
  input  logic                       spill_valid_n,
  input  logic [2:0]                 spill_bank_n,
  input  logic                       spill_ready,

  input  logic [NUM_BANKS-1:0][RESP_DEPTH-1:0] resp_read_clear_n,
  input  logic [NUM_BANKS-1:0][1:0]  resp_read_ptr_n,
  input  logic [NUM_BANKS-1:0][2:0]  resp_count_n,
  input  logic [NUM_BANKS-1:0]       resp_credit_n,
  input  logic                       resp_valid_n,
  input  logic                       resp_data_read_clear_n,
  input  logic                       resp_ready,

  input  logic [NUM_BANKS-1:0]       resp_empty,
  input  logic [NUM_BANKS-1:0]       spill_empty,
  output logic [NUM_BANKS-1:0]       resp_empty_held,
  output logic [NUM_BANKS-1:0]       spill_empty_held
);

  logic [NUM_BANKS-1:0]      rc_arrive;
  logic [NUM_BANKS-1:0]      record_push;
  logic [1:0]                spill_write_ptr [NUM_BANKS];
  logic [1:0]                spill_read_ptr [NUM_BANKS];
  logic [NUM_BANKS-1:0]      head_read_clear;
  logic [NUM_BANKS-1:0]      record_hold;
  logic [NUM_BANKS-1:0]      response_hold;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rc_arrive[b] = !s3_new_n[b] && s3_opcode_n[b] == 2'b00;
      record_push[b] = !s3_new_n[b] && !(s3_packet_carry_n[b] && s3_byte_carry_n[b]);
      spill_write_ptr[b] = ~spill_write_ptr_n[b];
      spill_read_ptr[b] = ~spill_read_ptr_n[b];
      head_read_clear[b] = !resp_read_clear_n[b][~resp_read_ptr_n[b]] && resp_count_n[b] != 3'b111;
    end
  end

  stc_rc_order u_rc_order (
    .clk(clk),
    .rst(hub_rst),
    .rc_arrive(rc_arrive),
    .record_push(record_push),
    .spill_write_ptr(spill_write_ptr),
    .spill_read_ptr(spill_read_ptr),
    .spill_count(~spill_count_n),
    .spill_valid(!spill_valid_n),
    .spill_bank(~spill_bank_n),
    .spill_ready(spill_ready),
    .head_read_clear(head_read_clear),
    .resp_credit(~resp_credit_n),
    .resp_valid(!resp_valid_n),
    .resp_read_clear(!resp_data_read_clear_n),
    .resp_ready(resp_ready),
    .record_hold(record_hold),
    .response_hold(response_hold)
  );

  assign resp_empty_held = resp_empty | {NUM_BANKS{|response_hold}};
  assign spill_empty_held = spill_empty | record_hold;

endmodule
