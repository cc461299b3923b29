// Record buffer and readout stream. Each crossing's record arrives as two 64-bit
// halves and is written to the four SRAMs in the cycle after the second half, so
// the other cycle of every crossing is free for a record read on the same port.
// Accepts are queued with their start crossing and window, and the read
// sequencer turns each one into a packet. The last crossing written and the
// number of records written since reset, saturating at 512, give the written
// window that the error flags are checked against. A write of a crossing whose
// number is a multiple of 1,024 starts an epoch, which ages the waiting packets.
module readout_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [11:0] accept_crossing,
  input  logic [63:0] record_half,
  input  logic        record_half_valid,
  input  logic        record_half_first,
  input  logic [11:0] record_crossing,
  input  logic [7:0]  cfg_latency,
  input  logic [2:0]  cfg_record_window,
  input  logic        clear_overflow,
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready,
  output logic [4:0]  queue_level,
  output logic        overflow,
  output logic [15:0] dropped
);

  logic [63:0] first_half;
  logic [63:0] second_half;
  logic [11:0] write_crossing;
  logic        write_next;

  logic        memory_select;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_read_data [4];

  logic [11:0] last_written;
  logic [11:0] last_written_next;
  logic [9:0]  written_count;
  logic        epoch;

  logic        accept_pending;
  logic [11:0] pending_crossing;
  logic [7:0]  pending_latency;
  logic [2:0]  pending_window;
  logic [11:0] pending_start;
  logic        queue_full;
  logic        accept_dropped;

  logic        clear_seen;
  logic        clear_now;

  logic        fetch_valid;
  logic [11:0] fetch_start;
  logic [2:0]  fetch_window;
  logic [1:0]  fetch_age;
  logic        fetch_taken;
  logic        header_valid;
  logic [11:0] header_accept;
  logic [11:0] header_start;
  logic [2:0]  header_window;
  logic [1:0]  header_age;
  logic        header_taken;
  logic        packet_done;
  logic        read_next;
  logic [8:0]  read_address;

  // record halves
  assign write_next = record_half_valid && !record_half_first;

  always_ff @(posedge clk) begin
    if (record_half_valid && record_half_first) begin
      first_half <= record_half;
      write_crossing <= record_crossing;
    end
    if (write_next) begin
      second_half <= record_half;
    end
  end

  // SRAM port, the write takes priority
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_select <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_select <= write_next || read_next;
      memory_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= write_next ? write_crossing[8:0] : read_address;
  end

  sram_512x32 u_sram0 (
    .clk          (clk),
    .chip_select  (memory_select),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (first_half[31:0]),
    .read_data    (memory_read_data[0])
  );

  sram_512x32 u_sram1 (
    .clk          (clk),
    .chip_select  (memory_select),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (first_half[63:32]),
    .read_data    (memory_read_data[1])
  );

  sram_512x32 u_sram2 (
    .clk          (clk),
    .chip_select  (memory_select),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (second_half[31:0]),
    .read_data    (memory_read_data[2])
  );

  sram_512x32 u_sram3 (
    .clk          (clk),
    .chip_select  (memory_select),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (second_half[63:32]),
    .read_data    (memory_read_data[3])
  );

  // written window
  assign last_written_next = memory_write ? write_crossing : last_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written <= 12'd0;
      written_count <= 10'd0;
    end else if (memory_write) begin
      last_written <= write_crossing;
      if (!written_count[9]) begin
        written_count <= written_count + 10'd1;
      end
    end
  end

  assign epoch = memory_write && write_crossing[9:0] == 10'd0;

  // accepts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_pending <= 1'b0;
    end else begin
      accept_pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_crossing <= accept_crossing;
      pending_latency <= cfg_latency;
      pending_window <= cfg_record_window;
    end
  end

  assign pending_start = pending_crossing - {4'd0, pending_latency};
  assign accept_dropped = accept_pending && queue_full;

  accept_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .epoch         (epoch),
    .push          (accept_pending),
    .push_accept   (pending_crossing),
    .push_start    (pending_start),
    .push_window   (pending_window),
    .full          (queue_full),
    .level         (queue_level),
    .fetch_valid   (fetch_valid),
    .fetch_start   (fetch_start),
    .fetch_window  (fetch_window),
    .fetch_age     (fetch_age),
    .fetch_taken   (fetch_taken),
    .header_valid  (header_valid),
    .header_accept (header_accept),
    .header_start  (header_start),
    .header_window (header_window),
    .header_age    (header_age),
    .header_taken  (header_taken),
    .packet_done   (packet_done)
  );

  // The clear pulse spans two clk cycles. It acts in the first one only, so a
  // drop in the second cycle is kept.
  assign clear_now = clear_overflow && !clear_seen;

  // drop status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      overflow <= 1'b0;
      dropped <= 16'd0;
    end else begin
      clear_seen <= clear_overflow;
      overflow <= accept_dropped || (overflow && !clear_now);
      if (clear_now) begin
        dropped <= {15'd0, accept_dropped};
      end else if (accept_dropped && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  read_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_valid       (fetch_valid),
    .fetch_start       (fetch_start),
    .fetch_window      (fetch_window),
    .fetch_age         (fetch_age),
    .fetch_taken       (fetch_taken),
    .header_valid      (header_valid),
    .header_accept     (header_accept),
    .header_start      (header_start),
    .header_window     (header_window),
    .header_age        (header_age),
    .header_taken      (header_taken),
    .packet_done       (packet_done),
    .accept_dropped    (accept_dropped),
    .last_written      (last_written),
    .last_written_next (last_written_next),
    .written_count     (written_count),
    .epoch             (epoch),
    .write_next        (write_next),
    .read_next         (read_next),
    .read_address      (read_address),
    .read_data         ({memory_read_data[3], memory_read_data[2],
                         memory_read_data[1], memory_read_data[0]}),
    .readout_data      (readout_data),
    .readout_valid     (readout_valid),
    .readout_last      (readout_last),
    .readout_ready     (readout_ready)
  );

endmodule
