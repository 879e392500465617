// Stream port

module acq_stream_port #(
  parameter int QUEUE_WORDS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,

  output logic        search_start,
  output logic        search_abort,
  output logic        search_start_sched,
  output logic        search_abort_sched,
  output logic        cfg_header_taken,
  output logic [4:0]  cfg_prn,
  output logic [7:0]  cfg_windows,
  output logic [3:0]  cfg_coh_shift,
  output logic [31:0] cfg_carrier_step,
  output logic [31:0] cfg_code_rate,
  output logic [9:0]  cfg_start_chip,
  output logic [31:0] cfg_start_frac,
  output logic [4:0]  cfg_nc_shift,
  output logic [7:0]  cfg_tag,

  output logic        pair_valid,
  output logic [7:0]  pair_data,
  output logic        pair_last,
  output logic        pair_set,
  output logic        pair_win_first,
  output logic        pair_win_last,
  output logic        pair_search_last,
  input  logic        code_ready,
  input  logic        chain_free,

  output logic [15:0] stat_discards,
  output logic [15:0] stat_ms,
  output logic [7:0]  stat_windows,
  output logic [15:0] stat_waits,
  input  logic        res_busy,
  input  logic        search_end
);

  localparam logic [15:0] SYNC_CODE      = 16'hCB5A;
  localparam logic [3:0]  TYPE_ALIGN     = 4'd0;
  localparam logic [3:0]  TYPE_CONFIG    = 4'd1;
  localparam logic [3:0]  TYPE_SAMPLES   = 4'd2;
  localparam logic [31:0] ALIGN_WORD_0   = 32'hCB5A0003;
  localparam logic [31:0] ALIGN_WORD_1   = 32'h9E3779B9;
  localparam logic [31:0] ALIGN_WORD_2   = 32'h7F4A7C15;
  localparam logic [31:0] ALIGN_WORD_3   = 32'hF39CC060;
  localparam logic [9:0]  LAST_PAIR      = 10'd1023;

  localparam int POINTER_BITS = $clog2(QUEUE_WORDS);
  localparam int COUNT_BITS   = $clog2(QUEUE_WORDS + 1);
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(QUEUE_WORDS - 2);

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_TAKE,
    SEARCH_FINISH
  } search_state_t;

  typedef enum logic [1:0] {
    PACKET_ALIGN,
    PACKET_CONFIG,
    PACKET_SAMPLES
  } packet_type_t;

  // west link registers
  logic        link_valid;
  logic        link_ready;
  logic [31:0] link_data;
  logic        link_take;

  // queue
  logic [31:0]             queue_word [QUEUE_WORDS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [COUNT_BITS-1:0]   queue_count_next;
  logic                    head_valid;
  logic [31:0]             head;
  logic                    pop;

  // parser
  logic          aligned;
  logic [1:0]    align_match;
  logic [31:0]   align_expected;
  logic [11:0]   payload_left;
  packet_type_t  payload_type;
  search_state_t search_state;

  logic header_expected;
  logic header_sync;
  logic header_align;
  logic header_config;
  logic header_samples;
  logic header_valid;
  logic config_allowed;
  logic take_header;
  logic take_config_header;
  logic take_config_last;
  logic sample_payload;
  logic discard;

  // loaded window length
  logic [7:0]  cfg_window_ms;

  // staged configuration
  logic [4:0]  stage_prn;
  logic [7:0]  stage_window_ms;
  logic [7:0]  stage_windows;
  logic [3:0]  stage_coh_shift;
  logic [31:0] stage_carrier_step;
  logic [31:0] stage_code_rate;
  logic [9:0]  stage_start_chip;
  logic [31:0] stage_start_frac;

  // sample pairs
  logic [23:0] sample_rest;
  logic [1:0]  sample_left;
  logic        rest_pair;
  logic        head_pair;
  logic [7:0]  next_pair;
  logic [9:0]  pair_in_ms;
  logic [7:0]  ms_in_window;
  logic        code_go;
  logic        boundary;
  logic        window_last;
  logic        search_last;
  logic        pair_ready;
  logic        issue;
  logic        wait_chain;
  logic [15:0] discard_count;

  // Wrap the pointers by overflow, so the depth must be a power of two.
  if (QUEUE_WORDS < 4 || QUEUE_WORDS != (1 << POINTER_BITS)) begin : g_depth_check
    $error("acq_stream_port: QUEUE_WORDS must be a power of two, 4 or more");
  end

  // register the link as it arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      link_valid <= in_valid;
      link_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= in_data;
  end

  assign link_take = link_valid & link_ready;

  // queue storage
  always_ff @(posedge clk) begin
    if (link_take) begin
      queue_word[write_pointer] <= link_data;
    end
  end

  assign head_valid       = (queue_count != '0);
  assign head             = queue_word[read_pointer];
  assign queue_count_next = queue_count + COUNT_BITS'(link_take) - COUNT_BITS'(pop);

  // Keep two words of headroom: a word may sit in the link register and one
  // more may be taken before a lowered in_ready reaches the sender.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      in_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(link_take);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      queue_count   <= queue_count_next;
      in_ready      <= (queue_count_next <= READY_LIMIT);
    end
  end

  // decode the head as a header
  assign header_expected = aligned & (payload_left == 12'd0);
  assign header_sync     = (head[31:16] == SYNC_CODE);
  assign header_align    = header_sync & (head[15:12] == TYPE_ALIGN) & (head[11:0] == 12'd3);
  assign header_config   = header_sync & (head[15:12] == TYPE_CONFIG) & (head[11:0] == 12'd6);
  assign header_samples  = header_sync & (head[15:12] == TYPE_SAMPLES) & (head[11:0] != 12'd0);
  assign header_valid    = header_align | header_config | header_samples;

  // A configuration waits while a result is owed or being sent, and behind
  // the pairs of the last sample word.
  assign config_allowed     = (search_state != SEARCH_FINISH) & ~res_busy & (sample_left == 2'd0);
  assign take_header        = head_valid & header_expected & (~header_config | config_allowed);
  assign take_config_header = take_header & header_config;
  assign take_config_last   = head_valid & ~header_expected & (payload_type == PACKET_CONFIG) & (payload_left == 12'd1);
  assign sample_payload     = head_valid & ~header_expected & (payload_type == PACKET_SAMPLES);

  // Pair 0 of a sample word leaves from the head and pairs 1 to 3 from the
  // rest register, so the words behind can be parsed meanwhile.
  assign code_go     = code_ready & ~search_start;
  assign rest_pair   = (sample_left != 2'd0);
  assign head_pair   = ~rest_pair & sample_payload & (search_state == SEARCH_TAKE) & code_go;
  assign boundary    = (pair_in_ms == LAST_PAIR);
  assign window_last = (ms_in_window == cfg_window_ms - 8'd1);
  assign search_last = window_last & (stat_windows == cfg_windows - 8'd1);
  assign pair_ready  = rest_pair | head_pair;
  assign issue       = pair_ready & (~boundary | chain_free);
  assign wait_chain  = pair_ready & boundary & ~chain_free;

  always_comb begin
    case (sample_left)
      2'd3:    next_pair = sample_rest[7:0];
      2'd2:    next_pair = sample_rest[15:8];
      2'd1:    next_pair = sample_rest[23:16];
      default: next_pair = head[7:0];
    endcase
  end

  // pop the head
  always_comb begin
    if (!aligned) begin
      pop = head_valid;
    end else if (header_expected) begin
      pop = take_header;
    end else if (payload_type == PACKET_SAMPLES && search_state == SEARCH_TAKE) begin
      pop = head_pair & issue;
    end else begin
      pop = head_valid;
    end
  end

  assign discard = aligned & head_valid & ((header_expected & ~header_valid) | (sample_payload & (search_state != SEARCH_TAKE)));

  // match the alignment sequence
  always_comb begin
    case (align_match)
      2'd0:    align_expected = ALIGN_WORD_0;
      2'd1:    align_expected = ALIGN_WORD_1;
      2'd2:    align_expected = ALIGN_WORD_2;
      default: align_expected = ALIGN_WORD_3;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      align_match <= 2'd0;
    end else if (!aligned && head_valid) begin
      if (head == align_expected) begin
        aligned     <= (align_match == 2'd3);
        align_match <= align_match + 2'd1;
      end else begin
        align_match <= {1'b0, head == ALIGN_WORD_0};
      end
    end
  end

  // track the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_left <= 12'd0;
      payload_type <= PACKET_ALIGN;
    end else if (take_header && header_valid) begin
      payload_left <= head[11:0];
      if (header_config) begin
        payload_type <= PACKET_CONFIG;
      end else if (header_samples) begin
        payload_type <= PACKET_SAMPLES;
      end else begin
        payload_type <= PACKET_ALIGN;
      end
    end else if (pop && !header_expected && aligned) begin
      payload_left <= payload_left - 12'd1;
    end
  end

  // stage the configuration words
  always_ff @(posedge clk) begin
    if (head_valid && !header_expected && payload_type == PACKET_CONFIG) begin
      case (payload_left)
        12'd6: begin
          stage_prn       <= head[4:0];
          stage_window_ms <= (head[15:8] == 8'd0) ? 8'd1 : head[15:8];
          stage_windows   <= (head[23:16] == 8'd0) ? 8'd1 : head[23:16];
          stage_coh_shift <= head[27:24];
        end
        12'd5: begin
          stage_carrier_step <= head;
        end
        12'd4: begin
          stage_code_rate <= head;
        end
        12'd3: begin
          stage_start_chip <= (head[9:0] == 10'd1023) ? 10'd0 : head[9:0];
        end
        12'd2: begin
          stage_start_frac <= head;
        end
        default: begin
        end
      endcase
    end
  end

  // load the configuration with its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_prn          <= 5'd0;
      cfg_window_ms    <= 8'd1;
      cfg_windows      <= 8'd1;
      cfg_coh_shift    <= 4'd0;
      cfg_carrier_step <= 32'd0;
      cfg_code_rate    <= 32'd0;
      cfg_start_chip   <= 10'd0;
      cfg_start_frac   <= 32'd0;
      cfg_nc_shift     <= 5'd0;
      cfg_tag          <= 8'd0;
    end else if (take_config_last) begin
      cfg_prn          <= stage_prn;
      cfg_window_ms    <= stage_window_ms;
      cfg_windows      <= stage_windows;
      cfg_coh_shift    <= stage_coh_shift;
      cfg_carrier_step <= stage_carrier_step;
      cfg_code_rate    <= stage_code_rate;
      cfg_start_chip   <= stage_start_chip;
      cfg_start_frac   <= stage_start_frac;
      cfg_nc_shift     <= head[4:0];
      cfg_tag          <= head[15:8];
    end
  end

  // search state and pulses
  // The scheduler takes its own copies of the two pulses, so that its loop doesn't wait
  // behind the fan-out trees of the originals. Synthesis keeps them, because every
  // register is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state       <= SEARCH_IDLE;
      search_start       <= 1'b0;
      search_abort       <= 1'b0;
      search_start_sched <= 1'b0;
      search_abort_sched <= 1'b0;
      cfg_header_taken   <= 1'b0;
    end else begin
      search_start       <= take_config_last;
      search_abort       <= take_config_header & (search_state == SEARCH_TAKE);
      search_start_sched <= take_config_last;
      search_abort_sched <= take_config_header & (search_state == SEARCH_TAKE);
      cfg_header_taken   <= take_config_header;
      if (take_config_last) begin
        search_state <= SEARCH_TAKE;
      end else if (take_config_header) begin
        search_state <= SEARCH_IDLE;
      end else if (issue && boundary && search_last) begin
        search_state <= SEARCH_FINISH;
      end else if (search_end && search_state == SEARCH_FINISH) begin
        search_state <= SEARCH_IDLE;
      end
    end
  end

  // hold the rest of the sample word
  always_ff @(posedge clk) begin
    if (head_pair && issue) begin
      sample_rest <= head[31:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_left <= 2'd0;
    end else if (head_pair && issue) begin
      sample_left <= 2'd3;
    end else if (rest_pair && issue) begin
      sample_left <= sample_left - 2'd1;
    end
  end

  // count pairs, milliseconds, windows and waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_in_ms   <= 10'd0;
      ms_in_window <= 8'd0;
      stat_ms      <= 16'd0;
      stat_windows <= 8'd0;
      stat_waits   <= 16'd0;
    end else if (take_config_last) begin
      pair_in_ms   <= 10'd0;
      ms_in_window <= 8'd0;
      stat_ms      <= 16'd0;
      stat_windows <= 8'd0;
      stat_waits   <= 16'd0;
    end else begin
      if (issue) begin
        pair_in_ms <= pair_in_ms + 10'd1;
      end
      if (issue && boundary) begin
        stat_ms <= stat_ms + 16'd1;
        if (window_last) begin
          ms_in_window <= 8'd0;
          stat_windows <= stat_windows + 8'd1;
        end else begin
          ms_in_window <= ms_in_window + 8'd1;
        end
      end
      if (wait_chain && stat_waits != 16'hFFFF) begin
        stat_waits <= stat_waits + 16'd1;
      end
    end
  end

  // count discarded words, and snapshot them behind the abort pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 16'd0;
      stat_discards <= 16'd0;
    end else if (cfg_header_taken) begin
      discard_count <= 16'd0;
      stat_discards <= discard_count;
    end else if (discard && discard_count != 16'hFFFF) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // issue a pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pair_data        <= next_pair;
      pair_last        <= boundary;
      pair_set         <= stat_windows[0];
      pair_win_first   <= (ms_in_window == 8'd0);
      pair_win_last    <= window_last;
      pair_search_last <= search_last;
    end
  end

endmodule
