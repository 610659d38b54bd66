// ============================================================================
// segment_buffer.sv : lagged sample FIFO with segment and correction queues
// ============================================================================
module segment_buffer
  import scp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [15:0] in_data,
  input  logic               in_first,
  input  logic               in_sweep_start,
  input  logic               in_sweep_end,

  input  logic [1:0]         cfg_overlap,
  input  logic [10:0]        cfg_lag,
  input  logic               cfg_clear,

  input  logic               cor_valid,
  input  logic [31:0]        cor_phase,
  input  logic [31:0]        cor_freq,

  input  logic               advance,
  input  logic               sweep_done,
  output logic               out_valid,
  output logic signed [15:0] out_data,
  output logic               out_kept,
  output logic               out_sweep_first,
  output logic               out_load,
  output logic               out_end,
  output logic               hilbert_clear,
  output logic [31:0]        load_phase,
  output logic [31:0]        load_freq,

  output logic               reading,
  output logic               busy,
  output logic               overflow
);

  localparam int          PREFETCH_DEPTH = 8;
  localparam logic [4:0]  LAST_FLUSH     = 5'(HILBERT_HALF);
  localparam logic [10:0] FULL           = 11'(BUFFER_SAMPLES);
  localparam logic [2:0]  QUEUE_FULL     = 3'(QUEUE_DEPTH);

  localparam logic [2:0] READ_IDLE  = 3'd0;
  localparam logic [2:0] READ_RUN   = 3'd1;
  localparam logic [2:0] READ_FLUSH = 3'd2;
  localparam logic [2:0] READ_DRAIN = 3'd3;
  localparam logic [2:0] READ_CLEAR = 3'd4;

  // Sample pointers, modulo 2048
  logic [10:0] write_ptr;
  logic [10:0] stored_ptr;
  logic [10:0] fetch_ptr;
  logic [10:0] read_ptr;
  logic [10:0] read_ptr_next;
  logic [10:0] held;

  // Sweep slots
  logic [QUEUE_DEPTH-1:0][10:0] slot_lag;
  logic [QUEUE_DEPTH-1:0][1:0]  slot_overlap;
  logic [QUEUE_DEPTH-1:0][10:0] slot_end;
  logic [QUEUE_DEPTH-1:0]       slot_ended;
  logic [1:0]                   slot_head;
  logic [1:0]                   slot_tail;
  logic [1:0]                   open_slot;
  logic [2:0]                   slot_count;
  logic                         write_open;
  logic [8:0]                   open_half;

  // Boundary queue, each hop with the first sample of its tail drop
  logic [QUEUE_DEPTH-1:0][10:0] hop_ptr;
  logic [QUEUE_DEPTH-1:0][10:0] hop_cut;
  logic [QUEUE_DEPTH-1:0][1:0]  hop_slot;
  logic [1:0]                   hop_head;
  logic [1:0]                   hop_head_next;
  logic [1:0]                   hop_tail;
  logic [2:0]                   hop_count;
  logic                         front_valid;
  logic [10:0]                  front_ptr;
  logic [10:0]                  front_cut;
  logic [1:0]                   front_slot_next;
  logic                         front_match;

  // Correction queue
  logic [QUEUE_DEPTH-1:0][31:0] cor_phase_entry;
  logic [QUEUE_DEPTH-1:0][31:0] cor_freq_entry;
  logic [1:0]                   cor_head;
  logic [1:0]                   cor_tail;
  logic [2:0]                   cor_count;
  logic [2:0]                   cor_expected;
  logic [2:0]                   cor_owed;

  assign cor_owed = cor_expected + cor_count;

  // Read side state
  logic [2:0]  read_state;
  logic [10:0] sweep_lag;
  logic [10:0] sweep_lag_less;
  logic [1:0]  sweep_overlap;
  logic        in_tail;
  logic [8:0]  segment_count;
  logic        later_segment;
  logic        first_pending;
  logic        load_pending;
  logic [1:0]  discard_count;
  logic [4:0]  flush_count;
  logic        read_issue;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic start_sample;
  logic sweep_close;
  logic sweep_open;
  logic sweep_refused;
  logic take_sample;
  logic sample_room;
  logic sample_write;
  logic sample_drop;
  logic hop_seen;
  logic segment_written;
  logic hop_record;
  logic hop_refused;
  logic cor_take;

  assign start_sample  = in_valid & in_sweep_start;
  assign sweep_close   = write_open & (in_sweep_start | in_sweep_end);
  assign sweep_open    = start_sample & (slot_count != QUEUE_FULL);
  assign sweep_refused = start_sample & (slot_count == QUEUE_FULL);
  assign take_sample   = in_sweep_start ? sweep_open : (in_valid & write_open & ~in_sweep_end);

  assign sample_room   = (held != FULL);
  assign sample_write  = take_sample & sample_room;
  assign sample_drop   = take_sample & ~sample_room;

  // A hop is recorded only while its correction is sure of a queue entry,
  // and only after a sample has been written since the last boundary. Without
  // that, a long overflow puts two boundaries on one pointer, and the read
  // side takes only one.
  assign hop_seen      = in_valid & in_first & ~in_sweep_start & write_open & ~in_sweep_end;
  assign hop_record    = hop_seen & segment_written & (hop_count != QUEUE_FULL) & (cor_owed != QUEUE_FULL);
  assign hop_refused   = hop_seen & ~hop_record;
  assign cor_take      = cor_valid & (cor_expected != 3'd0);

  // Sweep open and close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      open_half  <= '0;
      open_slot  <= 2'd0;
      slot_tail  <= 2'd0;
      slot_ended <= '0;
    end else begin
      if (sweep_close)
        slot_ended[open_slot] <= 1'b1;
      if (sweep_open) begin
        slot_ended[slot_tail] <= 1'b0;
        open_half             <= 9'd32 << cfg_overlap;
        open_slot             <= slot_tail;
        slot_tail             <= slot_tail + 2'd1;
        write_open            <= 1'b1;
      end else if (sweep_close) begin
        write_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_close)
      slot_end[open_slot] <= write_ptr;
    if (sweep_open) begin
      slot_lag[slot_tail]     <= cfg_lag;
      slot_overlap[slot_tail] <= cfg_overlap;
    end
  end

  // Sample written since the last boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      segment_written <= 1'b0;
    else if (sweep_open | hop_record)
      segment_written <= sample_write;
    else if (sample_write)
      segment_written <= 1'b1;
  end

  // Sample pairing and SRAM write
  logic        write_word;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [15:0] pair_low;

  // Samples held, between the read and write pointers
  logic [10:0] held_up;
  logic [10:0] held_down;

  assign held_up   = held + 11'd1;
  assign held_down = held - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held <= '0;
    else if (read_issue)
      held <= sample_write ? held : held_down;
    else
      held <= sample_write ? held_up : held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      stored_ptr <= '0;
      write_word <= 1'b0;
      write_bank <= 1'b0;
      write_addr <= '0;
    end else begin
      write_word <= sample_write & write_ptr[0];
      if (sample_write) begin
        write_ptr  <= write_ptr + 11'd1;
        write_bank <= write_ptr[1];
        write_addr <= write_ptr[9:2];
      end
      if (write_word)
        stored_ptr <= stored_ptr + 11'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_write & ~write_ptr[0])
      pair_low <= in_data;
    if (sample_write & write_ptr[0])
      write_data <= {in_data, pair_low};
  end

  // Boundary queue write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hop_tail <= '0;
    else if (hop_record)
      hop_tail <= hop_tail + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (hop_record) begin
      hop_ptr[hop_tail]  <= write_ptr;
      hop_cut[hop_tail]  <= write_ptr - {2'b00, open_half};
      hop_slot[hop_tail] <= open_slot;
    end
  end

  // Correction queue write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cor_tail <= '0;
    else if (cor_take)
      cor_tail <= cor_tail + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (cor_take) begin
      cor_phase_entry[cor_tail] <= cor_phase;
      cor_freq_entry[cor_tail]  <= cor_freq;
    end
  end

  // Sticky overflow flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overflow <= 1'b0;
    else if (sample_drop | hop_refused | sweep_refused)
      overflow <= 1'b1;
    else if (cfg_clear)
      overflow <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Buffer memory
  // --------------------------------------------------------------------------

  logic [31:0] bank_data [2];
  logic        fetch_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_2p_256x32 u_sram (
      .clk      (clk),
      .rst_n    (rst_n),
      .wr_en    (write_word & (write_bank == 1'(bank))),
      .wr_addr  (write_addr),
      .wr_data  (write_data),
      .rd_en    (fetch_read & (fetch_ptr[1] == 1'(bank))),
      .rd_addr  (fetch_ptr[9:2]),
      .rd_data  (bank_data[bank]),
      .rd_valid ()
    );
  end

  // --------------------------------------------------------------------------
  // Prefetch
  // --------------------------------------------------------------------------

  logic        word_ready;
  logic        bank_free;
  logic        fetch_bypass;
  logic [2:0]  flight_valid;
  logic [2:0]  flight_bank;
  logic [2:0]  flight_odd;
  logic [3:0]  prefetch_credit;
  logic [3:0]  prefetch_count;
  logic [2:0]  prefetch_wr;
  logic [2:0]  prefetch_rd;
  logic [PREFETCH_DEPTH-1:0][15:0] prefetch_data;
  logic [31:0] arrival_word;

  // Whole words only, so a word is stored once the write pointer has left it
  assign word_ready   = (stored_ptr[10:1] != fetch_ptr[10:1]);
  assign bank_free    = ~(flight_valid[0] & (flight_bank[0] == fetch_ptr[1]));
  assign fetch_read   = word_ready & bank_free & (prefetch_credit <= 4'(PREFETCH_DEPTH - 2));

  // The last sample of a closed sweep may sit alone in the pairing register.
  // It is taken from there once no read is in flight, to keep the order.
  assign fetch_bypass = ~write_open
                      & ~word_ready
                      & ~fetch_ptr[0]
                      & write_ptr[0]
                      & (flight_valid == 3'd0)
                      & (prefetch_credit <= 4'(PREFETCH_DEPTH - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr    <= '0;
      flight_valid <= '0;
      flight_bank  <= '0;
      flight_odd   <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], fetch_read};
      flight_bank  <= {flight_bank[1:0], fetch_ptr[1]};
      flight_odd   <= {flight_odd[1:0], fetch_ptr[0]};
      if (fetch_read)
        fetch_ptr <= fetch_ptr + (fetch_ptr[0] ? 11'd1 : 11'd2);
      else if (fetch_bypass)
        fetch_ptr <= fetch_ptr + 11'd1;
    end
  end

  assign arrival_word = bank_data[flight_bank[2]];

  // Prefetch FIFO
  logic [3:0] credit_added;
  logic [3:0] count_added;

  assign credit_added = prefetch_credit
                      + (fetch_read ? (fetch_ptr[0] ? 4'd1 : 4'd2) : 4'd0)
                      + (fetch_bypass ? 4'd1 : 4'd0);
  assign count_added  = prefetch_count
                      + (flight_valid[2] ? (flight_odd[2] ? 4'd1 : 4'd2) : 4'd0)
                      + (fetch_bypass ? 4'd1 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_credit <= '0;
      prefetch_count  <= '0;
      prefetch_wr     <= '0;
      prefetch_rd     <= '0;
    end else begin
      prefetch_credit <= read_issue ? credit_added - 4'd1 : credit_added;
      prefetch_count  <= read_issue ? count_added - 4'd1 : count_added;
      if (flight_valid[2])
        prefetch_wr <= prefetch_wr + (flight_odd[2] ? 3'd1 : 3'd2);
      else if (fetch_bypass)
        prefetch_wr <= prefetch_wr + 3'd1;
      if (read_issue)
        prefetch_rd <= prefetch_rd + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid[2] & flight_odd[2]) begin
      prefetch_data[prefetch_wr] <= arrival_word[31:16];
    end else if (flight_valid[2]) begin
      prefetch_data[prefetch_wr]        <= arrival_word[15:0];
      prefetch_data[prefetch_wr + 3'd1] <= arrival_word[31:16];
    end else if (fetch_bypass) begin
      prefetch_data[prefetch_wr] <= pair_low;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic        running;
  logic [10:0] end_ptr;
  logic        sweep_ended;
  logic        at_end;
  logic        hop_in_sweep;
  logic        hop_here;
  logic        tail_here;
  logic [8:0]  half;
  logic        head_drop;
  logic        load_point;
  logic        cor_missing;
  logic        tail_drop;
  logic        kept;
  logic        load;
  logic        lag_met;
  logic        sample_ready;
  logic        load_blocked;
  logic        load_pop;
  logic        discard_pop;
  logic        flush_push;
  logic        flush_enter;
  logic        flush_leave;
  logic        clear_leave;

  assign running      = (read_state == READ_RUN);
  assign at_end       = sweep_ended & (read_ptr == end_ptr);

  // Next segment start of the sweep being read
  assign hop_in_sweep = front_valid & front_match;
  assign hop_here     = running & hop_in_sweep & (front_ptr == read_ptr);
  assign tail_here    = hop_in_sweep & (front_cut == read_ptr);

  // Overlap drop. A hop at the read pointer makes the sample the first of a
  // later segment, which is always dropped.
  assign half         = 9'd32 << sweep_overlap;
  assign head_drop    = later_segment & (segment_count < half);
  assign load_point   = later_segment & (segment_count == half);
  assign tail_drop    = hop_in_sweep & (in_tail | tail_here);
  assign kept         = ~hop_here & ~head_drop & ~tail_drop;
  assign load         = kept & load_point;

  // Lag rule, counting the sample written at this edge
  assign lag_met      = sweep_ended | (held >= sweep_lag) | (in_valid & (held >= sweep_lag_less));
  assign sample_ready = (prefetch_count != 4'd0) & ~at_end & lag_met;

  // A load point waits for its correction, and for older ones to be discarded
  assign cor_missing  = (cor_count == 3'd0) | (discard_count != 2'd0);
  assign load_blocked = load & cor_missing;
  assign read_issue   = running & advance & sample_ready & ~load_blocked;
  assign load_pop     = read_issue & load;
  assign discard_pop  = (discard_count != 2'd0) & (cor_count != 3'd0);

  // Sweep end: the last flush push waits until unused corrections are gone
  assign flush_enter  = running & at_end & ~hop_here;
  assign flush_push   = (read_state == READ_FLUSH) & advance
                      & ~((flush_count == LAST_FLUSH) & (discard_count != 2'd0));
  assign flush_leave  = flush_push & (flush_count == LAST_FLUSH);

  // The Hilbert filter takes its clear only in a cycle that advances
  assign clear_leave  = (read_state == READ_CLEAR) & advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state     <= READ_IDLE;
      read_ptr       <= '0;
      read_ptr_next  <= 11'd1;
      sweep_lag      <= '0;
      sweep_lag_less <= '0;
      sweep_overlap  <= '0;
      in_tail        <= 1'b0;
      segment_count  <= '0;
      later_segment  <= 1'b0;
      first_pending  <= 1'b0;
      load_pending   <= 1'b0;
      discard_count  <= '0;
      flush_count    <= '0;
      slot_head      <= '0;
    end else begin
      discard_count <= discard_count
                     + ((hop_here & load_pending) ? 2'd1 : 2'd0)
                     + ((flush_enter & load_pending) ? 2'd1 : 2'd0)
                     - (discard_pop ? 2'd1 : 2'd0);

      case (read_state)
        READ_IDLE: begin
          if (slot_count != 3'd0) begin
            read_state     <= READ_RUN;
            sweep_lag      <= slot_lag[slot_head];
            sweep_lag_less <= slot_lag[slot_head] - 11'd1;
            sweep_overlap  <= slot_overlap[slot_head];
            in_tail        <= 1'b0;
            segment_count  <= '0;
            later_segment  <= 1'b0;
            first_pending  <= 1'b1;
            load_pending   <= 1'b0;
          end
        end

        READ_RUN: begin
          if (hop_here) begin
            later_segment <= 1'b1;
            load_pending  <= 1'b1;
            in_tail       <= 1'b0;
          end else if (tail_here) begin
            in_tail <= 1'b1;
          end
          if (read_issue) begin
            read_ptr      <= read_ptr_next;
            read_ptr_next <= read_ptr_next + 11'd1;
            if (kept)
              first_pending <= 1'b0;
            if (load)
              load_pending <= 1'b0;
          end
          if (hop_here)
            segment_count <= read_issue ? 9'd1 : 9'd0;
          else if (read_issue & (segment_count <= half))
            segment_count <= segment_count + 9'd1;
          if (flush_enter) begin
            read_state   <= READ_FLUSH;
            flush_count  <= '0;
            load_pending <= 1'b0;
          end
        end

        READ_FLUSH: begin
          if (flush_push)
            flush_count <= flush_count + 5'd1;
          if (flush_leave)
            read_state <= READ_DRAIN;
        end

        READ_DRAIN: begin
          if (sweep_done)
            read_state <= READ_CLEAR;
        end

        READ_CLEAR: begin
          if (clear_leave) begin
            read_state <= READ_IDLE;
            slot_head  <= slot_head + 2'd1;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Sweep slot count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_count <= '0;
    else
      slot_count <= slot_count
                  + (sweep_open ? 3'd1 : 3'd0)
                  - (clear_leave ? 3'd1 : 3'd0);
  end

  // End of the sweep being read, one cycle behind the slot. The lag keeps
  // the next sweep's samples out of reach for that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_ended <= 1'b0;
    else
      sweep_ended <= slot_ended[slot_head];
  end

  always_ff @(posedge clk) begin
    end_ptr <= slot_end[slot_head];
  end

  // Boundary queue read, with the head entry held in registers
  logic [2:0] hop_added;

  assign hop_head_next = hop_head + (hop_here ? 2'd1 : 2'd0);
  assign hop_added     = hop_count + (hop_record ? 3'd1 : 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_head    <= '0;
      hop_count   <= '0;
      front_valid <= 1'b0;
    end else begin
      hop_head    <= hop_head_next;
      hop_count   <= hop_here ? hop_added - 3'd1 : hop_added;
      front_valid <= (hop_count != (hop_here ? 3'd1 : 3'd0)) | hop_record;
    end
  end

  // A hop pushed into an empty queue goes straight to the front
  logic front_from_push;

  assign front_from_push = hop_record & (hop_tail == hop_head_next);
  assign front_slot_next = front_from_push ? open_slot : hop_slot[hop_head_next];

  always_ff @(posedge clk) begin
    front_match <= (front_slot_next == slot_head);
    if (front_from_push) begin
      front_ptr <= write_ptr;
      front_cut <= write_ptr - {2'b00, open_half};
    end else begin
      front_ptr <= hop_ptr[hop_head_next];
      front_cut <= hop_cut[hop_head_next];
    end
  end

  // Correction queue read
  logic       cor_pop;
  logic [2:0] cor_added;

  assign cor_pop   = load_pop | discard_pop;
  assign cor_added = cor_count + (cor_take ? 3'd1 : 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_head     <= '0;
      cor_count    <= '0;
      cor_expected <= '0;
    end else begin
      if (cor_pop)
        cor_head <= cor_head + 2'd1;
      cor_count    <= cor_pop ? cor_added - 3'd1 : cor_added;
      cor_expected <= cor_expected
                    + (hop_record ? 3'd1 : 3'd0)
                    - (cor_take ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_phase <= '0;
      load_freq  <= '0;
    end else if (load_pop) begin
      load_phase <= cor_phase_entry[cor_head];
      load_freq  <= cor_freq_entry[cor_head];
    end
  end

  // Push register towards the Hilbert filter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_data        <= '0;
      out_kept        <= 1'b0;
      out_sweep_first <= 1'b0;
      out_load        <= 1'b0;
      out_end         <= 1'b0;
    end else if (advance) begin
      out_valid       <= read_issue | flush_push;
      out_data        <= read_issue ? prefetch_data[prefetch_rd] : 16'sd0;
      out_kept        <= read_issue & kept;
      out_sweep_first <= read_issue & kept & first_pending;
      out_load        <= load_pop;
      out_end         <= flush_push & (flush_count == 5'd0);
    end
  end

  assign hilbert_clear = (read_state == READ_CLEAR);
  assign reading       = (read_state != READ_IDLE);
  assign busy          = write_open
                       | (slot_count != 3'd0)
                       | reading
                       | (cor_count != 3'd0)
                       | (cor_expected != 3'd0)
                       | write_word;

  // Sweeps refused for a full queue
  // A refused sweep still sends its corrections, and its last one can arrive
  // after the next sweep has opened. Until that sweep records a hop, a
  // correction with none waiting is the refused sweep's, which the data path
  // discards. These registers feed only the correction assertion of
  // scp_channel.
  logic refused_seen;
  logic stray_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_seen  <= 1'b0;
      stray_allowed <= 1'b0;
    end else begin
      if (sweep_refused)
        refused_seen <= 1'b1;
      else if (sweep_open)
        refused_seen <= 1'b0;
      if (sweep_open)
        stray_allowed <= refused_seen;
      else if (hop_record)
        stray_allowed <= 1'b0;
    end
  end

  // Queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cor_take && cor_count == QUEUE_FULL))
        else $error("segment_buffer: correction queue overrun");
      assert (!(prefetch_count > 4'(PREFETCH_DEPTH)))
        else $error("segment_buffer: prefetch overrun");
      assert (!(flush_enter && hop_in_sweep))
        else $error("segment_buffer: boundary left behind at the sweep end");
    end
  end

endmodule
