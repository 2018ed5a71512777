// Swap residency table

module swap_residency
  import masbaton_pkg::*;
#(
  parameter int SEQUENCERS = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          check,
  input  logic [1:0]    tile,
  input  swap_request_t request,
  output logic          legal
);

  localparam int AREAS = 2 * SEQUENCERS;

  logic [SLOTS-1:0] resident;
  logic [AREAS-1:0] area_valid;
  logic [5:0]       area_slot [AREAS];
  logic [2:0]       area;
  logic             held_valid;
  logic [5:0]       held_slot;
  logic             out_allowed;
  logic             in_allowed;
  logic             apply;

  assign area = {tile, request.area};

  // Look up the slot that the named area holds
  always_comb begin
    held_valid = 1'b0;
    held_slot = '0;
    for (int a = 0; a < AREAS; a++) begin
      if (area == 3'(a)) begin
        held_valid = area_valid[a];
        held_slot = area_slot[a];
      end
    end
  end

  // Check the save, and the load once the save is applied
  assign out_allowed = ~request.out_valid | ~resident[request.out_slot]
                     | (held_valid & (held_slot == request.out_slot));
  assign in_allowed = ~request.in_valid | ~resident[request.in_slot]
                    | (request.out_valid & (request.in_slot == request.out_slot));
  assign legal = out_allowed & in_allowed;
  assign apply = check & legal;

  // Release whatever slot the area held on a load, saved or not
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic saved;
    logic released;
    logic loaded;

    assign saved = request.out_valid & (request.out_slot == 6'(s));
    assign released = request.in_valid & held_valid & (held_slot == 6'(s));
    assign loaded = request.in_valid & (request.in_slot == 6'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resident[s] <= 1'b0;
      end else if (apply) begin
        resident[s] <= (resident[s] & ~saved & ~released) | loaded;
      end
    end
  end

  for (genvar a = 0; a < AREAS; a++) begin : g_area
    logic selected;

    assign selected = apply & (area == 3'(a));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        area_valid[a] <= 1'b0;
        area_slot[a] <= '0;
      end else if (selected && request.in_valid) begin
        area_valid[a] <= 1'b1;
        area_slot[a] <= request.in_slot;
      end else if (selected && request.out_valid && (area_slot[a] == request.out_slot)) begin
        area_valid[a] <= 1'b0;
      end
    end
  end

endmodule
