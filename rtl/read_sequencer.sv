// Packet sequencer of the record buffer. Records are read one at a time into a
// single record register, and a read is issued only when that register is due
// to be free by the time the data comes back. If the receiver stalls in
// between, the returning data is dropped and the record is read again. Headers,
// record words and trailers share the output register that drives the stream.
// The window tests use 12-bit distances, which hold for waits well beyond 512
// crossings; a packet that has waited two epochs has every record overwritten,
// and its age sets the flags however long it waits.
module read_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fetch_valid,
  input  logic [11:0]  fetch_start,
  input  logic [2:0]   fetch_window,
  input  logic [1:0]   fetch_age,
  output logic         fetch_taken,

  input  logic         header_valid,
  input  logic [11:0]  header_accept,
  input  logic [11:0]  header_start,
  input  logic [2:0]   header_window,
  input  logic [1:0]   header_age,
  output logic         header_taken,

  output logic         packet_done,
  input  logic         accept_dropped,

  input  logic [11:0]  last_written,
  input  logic [11:0]  last_written_next,
  input  logic [9:0]   written_count,
  input  logic         epoch,

  input  logic         write_next,
  output logic         read_next,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data,

  output logic [31:0]  readout_data,
  output logic         readout_valid,
  output logic         readout_last,
  input  logic         readout_ready
);

  typedef enum logic [1:0] {
    SEND_HEADER,
    SEND_RECORDS,
    SEND_TRAILER
  } send_state_t;

  send_state_t send_state;

  logic        fetch_active;
  logic [11:0] fetch_crossing;
  logic [2:0]  fetch_remaining;
  logic [1:0]  fetch_wait;

  logic        read_at_memory;
  logic        read_returning;
  logic [11:0] read_crossing;
  logic [11:0] read_distance;
  logic [9:0]  read_count;
  logic        read_expired;
  logic        read_outside;

  logic [127:0] record;
  logic         record_valid;
  logic [1:0]   word_index;
  logic         record_outside;
  logic         record_free;
  logic         capture;

  logic        context_valid;
  logic        context_ready;
  logic [11:0] context_accept;
  logic [11:0] context_start;
  logic [2:0]  context_window;
  logic [1:0]  context_wait;
  logic [11:0] context_distance;
  logic        context_within;

  logic [11:0] packet_start;
  logic [2:0]  packet_window;
  logic [2:0]  packet_remaining;
  logic        packet_outside;
  logic [7:0]  drop_count;

  logic        output_free;
  logic        header_load;
  logic        word_load;
  logic        trailer_load;
  logic [31:0] header_word;
  logic [31:0] record_word;
  logic [31:0] trailer_word;

  // output handshake
  assign output_free = !readout_valid || readout_ready;
  assign header_load = send_state == SEND_HEADER && context_valid && context_ready && output_free;
  assign word_load = send_state == SEND_RECORDS && record_valid && output_free;
  assign trailer_load = send_state == SEND_TRAILER && output_free;
  assign packet_done = readout_valid && readout_last && readout_ready;

  // record fetch
  assign fetch_taken = fetch_valid && !fetch_active;
  assign read_address = fetch_crossing[8:0];

  // Data comes back at the end of the cycle after the read is at the SRAM. By
  // then the record register has sent two more words, so it will be free if its
  // record has started sending and the receiver does not stall.
  assign read_next = fetch_active && !write_next && !read_at_memory && !read_returning
                     && (!record_valid || word_index != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (fetch_taken) begin
      fetch_active <= 1'b1;
    end else if (capture && fetch_remaining == 3'd1) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_taken) begin
      fetch_crossing <= fetch_start;
    end else if (capture) begin
      fetch_crossing <= fetch_crossing + 12'd1;
    end
  end

  // The count of records still to fetch has a reset, since fetch_active
  // reads it: without one, an unknown start value reaches the stream's
  // valid in four-state simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_remaining <= 3'd0;
    end else if (fetch_taken) begin
      fetch_remaining <= fetch_window;
    end else if (capture) begin
      fetch_remaining <= fetch_remaining - 3'd1;
    end
  end

  // packet ages, as in the accept queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= 2'd0;
      context_wait <= 2'd0;
    end else begin
      if (fetch_taken) begin
        fetch_wait <= fetch_age;
      end else if (epoch && !fetch_wait[1]) begin
        fetch_wait <= fetch_wait + 2'd1;
      end
      if (header_taken) begin
        context_wait <= header_age;
      end else if (epoch && !context_wait[1]) begin
        context_wait <= context_wait + 2'd1;
      end
    end
  end

  // read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_memory <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_at_memory <= read_next;
      read_returning <= read_at_memory;
    end
  end

  // The window check uses the bookkeeping of the cycle in which the address is
  // at the SRAM. A write in the cycle before is already counted and its record
  // is what the SRAM returns, so the flag always matches the data.
  always_ff @(posedge clk) begin
    if (read_next) begin
      read_crossing <= fetch_crossing;
    end
    read_distance <= last_written - read_crossing;
    read_count <= written_count;
    read_expired <= fetch_wait[1];
  end

  assign read_outside = read_distance >= {2'b00, read_count} || read_expired;

  // record register
  assign record_free = !record_valid || (word_load && word_index == 2'd3);
  assign capture = read_returning && record_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      word_index <= 2'd0;
    end else if (capture) begin
      record_valid <= 1'b1;
      word_index <= 2'd0;
    end else if (word_load) begin
      if (word_index == 2'd3) begin
        record_valid <= 1'b0;
      end
      word_index <= word_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      record <= read_data;
      record_outside <= read_outside;
    end
  end

  assign record_word = record[32 * word_index +: 32];

  // next header
  assign header_taken = header_valid && !context_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
      context_ready <= 1'b0;
    end else begin
      if (header_taken) begin
        context_valid <= 1'b1;
      end else if (header_load) begin
        context_valid <= 1'b0;
      end
      context_ready <= context_valid && !header_load;
    end
  end

  // The distance to the start record is taken from the next value of the last
  // crossing written, so the header is checked against the window of the cycle
  // in which it is loaded.
  always_ff @(posedge clk) begin
    if (header_taken) begin
      context_accept <= header_accept;
      context_start <= header_start;
      context_window <= header_window;
    end
    context_distance <= last_written_next - context_start;
  end

  assign context_within = context_distance < {2'b00, written_count}
                          && context_distance >= {9'd0, context_window} - 12'd1
                          && !context_wait[1];

  // packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_HEADER;
    end else begin
      case (send_state)
        SEND_HEADER: begin
          if (header_load) begin
            send_state <= SEND_RECORDS;
          end
        end
        SEND_RECORDS: begin
          if (word_load && word_index == 2'd3 && packet_remaining == 3'd1) begin
            send_state <= SEND_TRAILER;
          end
        end
        SEND_TRAILER: begin
          if (trailer_load) begin
            send_state <= SEND_HEADER;
          end
        end
        default: begin
          send_state <= SEND_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      packet_start <= context_start;
      packet_window <= context_window;
      packet_remaining <= context_window;
      packet_outside <= 1'b0;
    end else if (word_load) begin
      packet_outside <= packet_outside || record_outside;
      if (word_index == 2'd3) begin
        packet_remaining <= packet_remaining - 3'd1;
      end
    end
  end

  // drops since the last header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 8'd0;
    end else if (header_load) begin
      drop_count <= {7'd0, accept_dropped};
    end else if (accept_dropped && drop_count != 8'hFF) begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // stream words
  assign header_word = {8'hA5, context_accept, context_window, !context_within, drop_count};
  assign trailer_word = {8'h5A, packet_start, packet_window, packet_outside, 8'h00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_data <= 32'd0;
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else if (output_free) begin
      readout_valid <= header_load || word_load || trailer_load;
      readout_last <= trailer_load;
      if (header_load) begin
        readout_data <= header_word;
      end else if (word_load) begin
        readout_data <= record_word;
      end else if (trailer_load) begin
        readout_data <= trailer_word;
      end
    end
  end

endmodule
