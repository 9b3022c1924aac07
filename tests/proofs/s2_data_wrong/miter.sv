// ==========================================================================
// miter.sv : original and mutant side by side, outputs compared
// ==========================================================================

module miter (
  input logic clk, rst_n,
  input logic [1:0] mode, input logic three, input logic [5:0] first_segment, input logic [1:0] phase,
  input logic head_enable, emit_enable, pos_valid, input logic [1:0] pos_group_segment,
  input logic [8:0] pos_index, input logic [3:0] pos_mod12, input logic pos_first, pos_last
);
  logic scan_en;
  assign scan_en = 1'b0;
  logic a_class_valid, a_class_emit_data, a_car_valid; logic [15:0] a_car_tag;
  logic b_class_valid, b_class_emit_data, b_car_valid; logic [15:0] b_car_tag;
  carrier_mapper a (.*, .class_valid(a_class_valid), .class_emit_data(a_class_emit_data), .car_valid(a_car_valid), .car_tag(a_car_tag));
  carrier_mapper_mutant b (.*, .class_valid(b_class_valid), .class_emit_data(b_class_emit_data), .car_valid(b_car_valid), .car_tag(b_car_tag));
  always_comb begin
    equal_outputs : assert ({a_class_valid, a_class_emit_data, a_car_valid, a_car_tag} == {b_class_valid, b_class_emit_data, b_car_valid, b_car_tag});
  end
endmodule
