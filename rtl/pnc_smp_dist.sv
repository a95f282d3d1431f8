// Interface registers between the top units and each partition's ports.
module pnc_smp_dist
  import pnc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // FROM THE TOP UNITS
  input  logic [PARTS-1:0]                   smp_valid,
  input  logic [PARTS-1:0][LINE_W-1:0]       smp_line,
  input  logic [PARTS-1:0][SMP_W-1:0]        smp_data,
  input  logic                               set_done,
  input  logic [REF_W-1:0]                   ref_x,
  input  logic [GX_W-1:0]                    ref_gx,
  input  logic [4:0]                         ref_tap,
  input  logic [HOP_W-1:0]                   ref_hop,
  input  logic                               ref_update_en,
  input  logic                               ref_start,
  input  logic                               ref_symbol_end,
  input  logic                               ref_clear,
  input  logic [2:0]                         ref_clear_sel,
  input  logic signed [CAR_W-1:0]            car_cos,
  input  logic signed [CAR_W-1:0]            car_sin,
  input  logic                               set_pen_en,
  input  logic [1:0]                         set_sym_sel,

  // TO THE PARTITIONS
  output logic [PARTS-1:0]                   part_smp_valid,
  output logic [PARTS-1:0][LINE_W-1:0]       part_smp_line,
  output logic [PARTS-1:0][SMP_W-1:0]        part_smp_data,
  output logic [PARTS-1:0]                   part_smp_set_done,
  output logic [REF_W-1:0]                   part_ref_x,
  output logic [GX_W-1:0]                    part_ref_gx,
  output logic [4:0]                         part_ref_tap,
  output logic [HOP_W-1:0]                   part_ref_hop,
  output logic                               part_ref_update_en,
  output logic [PARTS-1:0]                   part_ref_start,
  output logic [PARTS-1:0]                   part_ref_symbol_end,
  output logic [PARTS-1:0]                   part_ref_clear,
  output logic [PARTS-1:0][2:0]              part_ref_clear_sel,
  output logic [PARTS-1:0][CAR_W-1:0]        part_car_cos,
  output logic [PARTS-1:0][CAR_W-1:0]        part_car_sin,
  output logic [PARTS-1:0]                   part_cfg_pen_en,
  output logic [PARTS-1:0][1:0]              part_cfg_sym_sel,

  // FROM THE PARTITIONS
  input  logic [PARTS-1:0]                   part_dem_valid,
  input  logic [PARTS-1:0][LINE_W-1:0]       part_dem_line,
  input  logic [PARTS-1:0][DEM_W-1:0]        part_dem_i,
  input  logic [PARTS-1:0][DEM_W-1:0]        part_dem_q,

  // TO THE POSITION UNIT
  output logic [PARTS-1:0]                   dem_valid,
  output logic [PARTS-1:0][LINE_W-1:0]       dem_line,
  output logic [PARTS-1:0][DEM_W-1:0]        dem_i,
  output logic [PARTS-1:0][DEM_W-1:0]        dem_q
);

  // BROADCAST
  // The held reference values come from one register in the history unit.
  // They are timed as a multicycle path, so they pass here unregistered.
  assign part_ref_x = ref_x;
  assign part_ref_gx = ref_gx;
  assign part_ref_tap = ref_tap;
  assign part_ref_hop = ref_hop;
  assign part_ref_update_en = ref_update_en;

  // PER-PARTITION REGISTERS
  // Each partition has its own copy, which the placer keeps near that
  // partition's pins. They are clocked from the top's register tree.
  for (genvar part = 0; part < PARTS; part++) begin : gen_part
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_smp_valid[part] <= 1'b0;
        part_smp_set_done[part] <= 1'b0;
        part_ref_start[part] <= 1'b0;
        part_ref_symbol_end[part] <= 1'b0;
        part_ref_clear[part] <= 1'b0;
        part_ref_clear_sel[part] <= '0;
        part_cfg_pen_en[part] <= 1'b0;
        part_cfg_sym_sel[part] <= '0;
        dem_valid[part] <= 1'b0;
      end else begin
        part_smp_valid[part] <= smp_valid[part];
        part_smp_set_done[part] <= set_done;
        part_ref_start[part] <= ref_start;
        part_ref_symbol_end[part] <= ref_symbol_end;
        part_ref_clear[part] <= ref_clear;
        part_ref_clear_sel[part] <= ref_clear_sel;
        part_cfg_pen_en[part] <= set_pen_en;
        part_cfg_sym_sel[part] <= set_sym_sel;
        dem_valid[part] <= part_dem_valid[part];
      end
    end

    always_ff @(posedge clk) begin
      part_smp_line[part] <= smp_line[part];
      part_smp_data[part] <= smp_data[part];
      part_car_cos[part] <= car_cos;
      part_car_sin[part] <= car_sin;
      dem_line[part] <= part_dem_line[part];
      dem_i[part] <= part_dem_i[part];
      dem_q[part] <= part_dem_q[part];
    end
  end

endmodule
