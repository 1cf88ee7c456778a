// Elastic buffer fill probe

// Bound into every lane's elastic buffer by the project's RTL bench, so the testbench itself reaches into nothing
module gc_fill_probe (
  input logic       clk,
  input logic [7:0] occupancy
);

  int lane;

  // Find the lane from the instance path, which holds u_laneL
  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    for (int k = 0; k + 6 < path.len(); k++) begin
      if (path.substr(k, k + 5) == "u_lane") begin
        lane = path[k + 6] - "0";
      end
    end
  end

  always @(posedge clk) begin
    gc_tb_pkg::note_fill(lane, int'(occupancy));
  end

endmodule

bind lane_elastic_buffer gc_fill_probe u_fill_probe (
  .clk       (core_clk),
  .occupancy (8'(occupancy))
);
