// Detection FIFO of the track unit, with the map-end count, the track parameters of each map
// and the drop events. Detections, map ends and map starts come from the detector's side while
// the track clock may be stopped, so the write side, the storage, the map-end count and the
// parameter slots run on the integration clock that the detector runs on. The read pointer
// runs on the track clock, and the drop events on the free core clock.
module mhd_track_fifo (
  input  logic        clk_free,
  input  logic        clk_write,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        det_valid,
  input  logic [7:0]  det_gate,
  input  logic [3:0]  det_bin,
  input  logic [31:0] det_power,
  input  logic [11:0] det_map,
  input  logic        det_map_done,
  input  logic [11:0] det_done_map,

  input  logic        map_start,
  input  logic [7:0]  map_gate_win,
  input  logic [3:0]  map_bin_win,
  input  logic [3:0]  map_confirm_hits,
  input  logic [3:0]  map_drop_misses,
  output logic [19:0] map_params [4],

  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_gate,
  output logic [3:0]  head_bin,
  output logic [31:0] head_power,
  output logic [11:0] head_map,

  output logic [11:0] maps_done,

  input  logic        table_drop,
  output logic        ev_det_dropped
);

  localparam int DEPTH = 16;

  logic [55:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        full;
  logic        push;
  logic        fifo_drop;

  assign full = (write_pointer[4] != read_pointer[4]) && (write_pointer[3:0] == read_pointer[3:0]);
  assign head_valid = write_pointer != read_pointer;
  assign push = det_valid && !full;
  assign fifo_drop = det_valid && full;

  // write side
  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && write_pointer[3:0] == 4'(slot)) begin
          entry[slot] <= {det_map, det_power, det_bin, det_gate};
        end
      end
    end
  end

  // read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  assign {head_map, head_power, head_bin, head_gate} = entry[read_pointer[3:0]];

  // map ends
  // maps_done is the number of the map after the last one ended, so the maps from the next
  // one to sweep up to maps_done - 1 are complete and wait for their sweep.
  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      maps_done <= '0;
    end else if (det_map_done) begin
      maps_done <= det_done_map + 12'd1;
    end
  end

  // map parameters
  // A map's track parameters are stored when its second pulse starts, in the slot of its
  // number modulo 4. The previous map has ended by then, so det_map already holds the number.
  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        map_params[slot] <= {8'd2, 4'd1, 4'd3, 4'd3};
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (map_start && det_map[1:0] == 2'(slot)) begin
          map_params[slot] <= {map_gate_win, map_bin_win, map_confirm_hits, map_drop_misses};
        end
      end
    end
  end

  // drop events
  // A full FIFO and a full track table can each drop a detection in the same cycle. The
  // second event waits in a small backlog and goes out in a later cycle, so that the
  // register file sees at most one event per cycle and counts every drop. The backlog
  // cannot pass the FIFO depth plus two, because every event is a distinct detection.
  logic [4:0] drop_backlog;
  logic [4:0] drop_total;
  logic       drop_active;

  assign drop_total = {4'd0, fifo_drop} + {4'd0, table_drop} + drop_backlog;
  assign drop_active = drop_total != 5'd0 || ev_det_dropped;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      ev_det_dropped <= 1'b0;
      drop_backlog <= '0;
    end else if (drop_active) begin
      ev_det_dropped <= drop_total != 5'd0;
      drop_backlog <= (drop_total != 5'd0) ? drop_total - 5'd1 : 5'd0;
    end
  end

endmodule
