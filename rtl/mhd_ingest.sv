// Sample ingest: registers the stream at the port, follows the pulse rules and writes the
// samples into the echo history two to a word. A pulse runs from a sample with s_start to its
// 288th sample and fills one half of the history, which changes each time a pulse completes.
// Words wait in a two-slot buffer until the bank leaves the memory port free. The slot that
// takes an even sample stays open until its odd partner arrives.
module mhd_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] s_data,
  input  logic        s_valid,
  input  logic        s_start,

  input  logic        cfg_enable,
  input  logic [1:0]  half_busy,

  output logic        write_req,
  output logic [8:0]  write_addr,
  output logic [47:0] write_data,
  output logic [1:0]  write_mask,
  input  logic        write_grant,

  output logic        pulse_start,
  output logic        pulse_complete,
  output logic        complete_half,
  output logic        pulse_written,
  output logic        written_half,
  output logic        last_waiting,
  output logic        ev_pulse_dropped,
  output logic        ev_overflow
);

  localparam logic [8:0] LAST_SAMPLE = 9'd287;

  logic        in_valid;
  logic        in_start;
  logic [23:0] in_data;

  logic        receiving;
  logic        half;
  logic [8:0]  sample_count;

  logic        start_seen;
  logic        start_ok;
  logic        take;
  logic [8:0]  index;
  logic        final_sample;
  logic        odd;

  logic [8:0]  slot_addr [2];
  logic [47:0] slot_data [2];
  logic [1:0]  slot_mask [2];
  logic [1:0]  slot_last;
  logic        head;
  logic [1:0]  used;
  logic        open;

  logic        tail;
  logic        free_slot;
  logic        reuse;
  logic        fill_open;
  logic        allocate;
  logic        drop;
  logic        discard;
  logic        pop;
  logic        alloc_slot;
  logic [1:0]  occupied;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= s_valid;
      in_start <= s_valid & s_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else if (s_valid) begin
      in_data <= s_data;
    end
  end

  // Pulse rules
  assign start_seen = in_valid & in_start & cfg_enable;
  assign start_ok = start_seen & ~half_busy[half];
  assign take = start_ok | (in_valid & ~in_start & receiving & cfg_enable);
  assign index = start_ok ? 9'd0 : sample_count;
  assign final_sample = take & (index == LAST_SAMPLE);
  assign odd = index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      sample_count <= '0;
      half <= 1'b0;
    end else begin
      if (!cfg_enable || final_sample) begin
        receiving <= 1'b0;
      end else if (start_seen) begin
        receiving <= start_ok;
      end
      if (take) begin
        sample_count <= index + 9'd1;
      end
      if (final_sample) begin
        half <= ~half;
      end
    end
  end

  // Write buffer slots
  assign tail = head ^ (used == 2'd2);
  assign free_slot = head ^ used[0];
  assign reuse = take & ~odd & open;
  assign fill_open = take & odd & open;
  assign allocate = take & ~open & (used != 2'd2);
  assign drop = take & ~open & (used == 2'd2);
  assign discard = open & ~take & (~cfg_enable | start_seen);
  assign pop = write_req & write_grant;
  assign alloc_slot = reuse ? tail : free_slot;

  always_comb begin
    occupied = 2'b00;
    if (used != 2'd0) begin
      occupied[head] = 1'b1;
    end
    if (used == 2'd2) begin
      occupied = 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      used <= '0;
      open <= 1'b0;
    end else begin
      if (pop) begin
        head <= ~head;
      end
      used <= used + 2'(allocate) - 2'(pop) - 2'(discard);
      if (allocate || reuse) begin
        open <= ~odd;
      end else if (fill_open || discard) begin
        open <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_addr[s] <= '0;
        slot_mask[s] <= '0;
        slot_last[s] <= 1'b0;
      end else if ((allocate || reuse) && alloc_slot == 1'(s)) begin
        slot_addr[s] <= {half, index[8:1]};
        slot_mask[s] <= {odd, ~odd};
        slot_last[s] <= final_sample;
      end else if (fill_open && tail == 1'(s)) begin
        slot_mask[s][1] <= 1'b1;
        slot_last[s] <= final_sample;
      end else if (final_sample && drop && tail == 1'(s)) begin
        slot_last[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if ((allocate || reuse || fill_open) && alloc_slot == 1'(s) && !odd) begin
        slot_data[s][23:0] <= in_data;
      end
      if ((allocate && alloc_slot == 1'(s) && odd) || (fill_open && tail == 1'(s))) begin
        slot_data[s][47:24] <= in_data;
      end
    end
  end

  // Echo write request
  assign write_req = (used == 2'd2) | ((used == 2'd1) & ~open);
  assign write_addr = slot_addr[head];
  assign write_data = slot_data[head];
  assign write_mask = slot_mask[head];
  assign last_waiting = |(slot_last & occupied);

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_start <= 1'b0;
      pulse_complete <= 1'b0;
      complete_half <= 1'b0;
      pulse_written <= 1'b0;
      written_half <= 1'b0;
      ev_pulse_dropped <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      pulse_start <= start_ok;
      pulse_complete <= final_sample;
      if (final_sample) begin
        complete_half <= half;
      end
      pulse_written <= pop & slot_last[head];
      if (pop) begin
        written_half <= slot_addr[head][8];
      end
      ev_pulse_dropped <= start_seen & (receiving | half_busy[half]);
      ev_overflow <= drop;
    end
  end

endmodule
