module lane_elastic #(
  parameter int EB_DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic        track_valid,
  input  logic [18:0] track_slot,
  input  logic        track_fill,
  input  logic        track_sb_start,
  input  logic [15:0] sb_count,
  input  logic        link_cmd_valid,
  input  logic [2:0]  link_cmd_op,
  input  logic [15:0] link_cmd_sb,
  input  logic [15:0] link_cmd_arg,
  input  logic        read_demand,
  output logic        read_valid,
  output logic [18:0] read_slot,
  output logic        read_impair_go,
  output logic        read_half_go,
  output logic        read_half,
  output logic        read_flag,
  output logic [4:0]  bit_offset,
  output logic [6:0]  level,
  output logic        released,
  output logic        gen_space,
  output logic        cmd_drop,
  output logic        elastic_error
);

  localparam logic [6:0] FULL_LEVEL = 7'(EB_DEPTH);
  // Generator beats that the top forwards before it sees the room flag fall
  // still arrive, 11 after the level first passes SPACE_LEVEL, so the level
  // peaks at exactly EB_DEPTH when reads have stopped.
  localparam logic [6:0] SPACE_LEVEL = 7'(EB_DEPTH - 12);
  localparam logic [6:0] INSERT_LIMIT = 7'(EB_DEPTH - 8);

  localparam logic [2:0] OP_LAUNCH = 3'd0;
  localparam logic [2:0] OP_RELEASE = 3'd1;
  localparam logic [2:0] OP_HOLD = 3'd2;
  localparam logic [2:0] OP_INSERT = 3'd3;
  localparam logic [2:0] OP_DELETE = 3'd4;
  localparam logic [2:0] OP_IMPAIR = 3'd5;
  localparam logic [2:0] OP_HALF = 3'd7;

  localparam logic [1:0] LAUNCH_MARK = 2'd0;
  localparam logic [1:0] LAUNCH_BITS = 2'd1;
  localparam logic [1:0] LAUNCH_GO = 2'd2;

  // the launch flags of a train are this many reads apart
  localparam logic [2:0] FLAG_SPACING = 3'd7;

  // data starts this many reads, plus the lane's whole-slot trim, after the
  // read of the flag that GO names
  localparam logic [3:0] START_READS = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ARMED,
    RUN
  } state_t;

  state_t state;

  logic [17:0] fill_slot;

  assign fill_slot = mode ? {2'b10, 16'h04FB} : {1'b1, 8'hF7, 1'b1, 8'hF7};

  // command stages: register, then check the count against the write side
  logic        command_valid;
  logic [2:0]  command_op;
  logic [15:0] command_sb;
  logic [15:0] command_arg;
  logic [15:0] command_ahead;
  logic [15:0] command_read_ahead;
  logic [15:0] head_count;
  logic        check_valid;
  logic [2:0]  check_op;
  logic [15:0] check_sb;
  logic [15:0] check_arg;
  logic        check_passed;
  logic        command_timed;

  assign command_ahead = command_sb - sb_count;
  assign command_read_ahead = command_sb - head_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
      command_op <= '0;
      command_sb <= '0;
      command_arg <= '0;
      check_valid <= 1'b0;
      check_op <= '0;
      check_sb <= '0;
      check_arg <= '0;
      check_passed <= 1'b0;
    end else begin
      command_valid <= link_cmd_valid;
      if (link_cmd_valid) begin
        command_op <= link_cmd_op;
        command_sb <= link_cmd_sb;
        command_arg <= link_cmd_arg;
      end
      check_valid <= command_valid;
      if (command_valid) begin
        check_op <= command_op;
        check_sb <= command_sb;
        check_arg <= command_arg;
        // an INSERT acts on the read side, so it is late only once its
        // super-block start has been read
        if (command_op == OP_INSERT) begin
          check_passed <= command_read_ahead[15];
        end else begin
          check_passed <= (command_ahead == 16'd0) || command_ahead[15];
        end
      end
    end
  end

  assign command_timed = (check_op == OP_INSERT) || (check_op == OP_DELETE) ||
                         (check_op == OP_IMPAIR) || (check_op == OP_HALF);

  logic hold_pending;
  logic insert_pending;
  logic delete_pending;
  logic impair_pending;
  logic half_pending;
  logic accept_insert;
  logic accept_delete;
  logic accept_impair;
  logic accept_half;
  logic cancel_insert;
  logic cancel_delete;
  logic command_refused;
  logic command_held;
  logic hold_command;
  logic hold_drop;
  logic fill_replaced;

  // A link restart holds the buffer, so a timed command that is pending at
  // the HOLD, or that arrives while the buffer is held, is dropped and
  // reported rather than applied after the count has been loaded again.
  assign hold_command = check_valid && (check_op == OP_HOLD);
  assign command_held = (state == IDLE) || hold_pending;
  assign accept_insert = check_valid && (check_op == OP_INSERT) && !check_passed && !command_held && (check_arg != 16'd0);
  assign accept_delete = check_valid && (check_op == OP_DELETE) && !check_passed && !command_held && (check_arg != 16'd0);
  assign accept_impair = check_valid && (check_op == OP_IMPAIR) && !check_passed && !command_held;
  assign accept_half = check_valid && (check_op == OP_HALF) && !check_passed && !command_held;
  assign cancel_insert = check_valid && (check_op == OP_INSERT) && !check_passed && !command_held && (check_arg == 16'd0);
  assign cancel_delete = check_valid && (check_op == OP_DELETE) && !check_passed && !command_held && (check_arg == 16'd0);
  assign command_refused = check_valid && command_timed && (check_passed || command_held);
  assign hold_drop = hold_command && (insert_pending || delete_pending || impair_pending || half_pending);

  // an INSERT or DELETE that replaces a pending one of its kind leaves the
  // older one unapplied, which is reported as a drop
  assign fill_replaced = (accept_insert && insert_pending) || (accept_delete && delete_pending);

  // start commands: RELEASE arms a held buffer at super-block c, MARK starts
  // a flag train, BITS sets the bit offset and the whole-slot trim, and GO
  // names the flag that the data start counts from
  logic        launch_command;
  logic [1:0]  launch_op;
  logic        accept_release;
  logic        release_refused;
  logic        mark_command;
  logic        bits_command;
  logic        go_command;
  logic [7:0]  go_ahead;
  logic        accept_go;
  logic        go_refused;
  logic [15:0] release_sb;
  logic [15:0] release_behind;
  logic        release_passed;

  assign launch_command = check_valid && (check_op == OP_LAUNCH);
  assign launch_op = check_arg[15:14];
  assign accept_release = check_valid && (check_op == OP_RELEASE) && (state == IDLE) && !check_passed;
  assign release_refused = check_valid && (check_op == OP_RELEASE) && !accept_release;
  assign mark_command = launch_command && (launch_op == LAUNCH_MARK) && (state != RUN);
  assign bits_command = launch_command && (launch_op == LAUNCH_BITS);
  assign go_command = launch_command && (launch_op == LAUNCH_GO);
  assign release_behind = sb_count - release_sb;

  // storage, with one-hot pointers
  logic [19:0]         memory [EB_DEPTH];
  logic [EB_DEPTH-1:0] write_pointer;
  logic [EB_DEPTH-1:0] read_pointer;
  logic [19:0]         head;
  logic [6:0]          sb_held;
  logic [15:0]         last_count_next;
  logic [8:0]          last_high_less;

  always_comb begin
    head = '0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      head = head | ({20{read_pointer[i]}} & memory[i]);
    end
  end

  logic        consume;
  logic        start_read;
  logic        insert_start;
  logic        insert_busy;
  logic [6:0]  insert_left;
  logic        hold_now;
  logic        underflow;
  logic        head_block;
  logic        head_sb;
  logic        empty;

  logic [15:0] insert_sb;
  logic [6:0]  insert_arg;
  logic [15:0] impair_sb;
  logic [15:0] half_sb;
  logic        half_value;

  logic [6:0]  held_copy;
  logic [7:0]  head_low;
  logic        insert_match;
  logic        impair_match;
  logic        half_match;
  logic        insert_passed;
  logic        impair_passed;
  logic        half_passed;
  logic        read_drop;
  logic [15:0] insert_behind;
  logic [15:0] impair_behind;
  logic [15:0] half_behind;

  // write side: delete, overflow and the flush at release
  logic [15:0] delete_sb;
  logic [15:0] delete_arg;
  logic        delete_active;
  logic [15:0] delete_left;
  logic        delete_now;
  logic        delete_match;
  logic        delete_passed;
  logic [15:0] delete_behind;
  logic        full;
  logic        reading;
  logic        armed_overflow;
  logic        write;
  logic        drop_oldest;
  logic        overflow;
  logic        flush;

  assign full = level == FULL_LEVEL;
  assign delete_now = track_valid && track_fill && delete_active && (delete_left != 16'd0);
  assign delete_match = delete_pending && (sb_count == delete_sb);
  assign delete_behind = sb_count - delete_sb;
  assign delete_passed = delete_pending && (delete_behind != 16'd0) && !delete_behind[15];
  assign flush = (state == WAIT) && track_valid && track_sb_start && (sb_count == release_sb);
  assign release_passed = (state == WAIT) && track_valid && track_sb_start && !release_behind[15] && (release_behind != 16'd0);

  // a full buffer while reading is already a fault, so the incoming slot is
  // dropped without waiting for the read decision of the same cycle; an armed
  // buffer that fills up has lost its super-block start c
  assign overflow = track_valid && !delete_now && full && (state == RUN);
  assign armed_overflow = track_valid && !delete_now && full && (state == ARMED);
  assign write = track_valid && !delete_now && !overflow && !armed_overflow;
  assign drop_oldest = write && full && ((state == IDLE) || (state == WAIT)) && !flush;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < EB_DEPTH; i++) begin
      if (write && write_pointer[i]) begin
        memory[i] <= {track_sb_start, track_slot};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delete_pending <= 1'b0;
      delete_sb <= '0;
      delete_arg <= '0;
      delete_active <= 1'b0;
      delete_left <= '0;
    end else begin
      if (delete_now) begin
        delete_left <= delete_left - 16'd1;
      end
      if (track_valid && track_sb_start) begin
        delete_active <= delete_match;
        if (delete_match) begin
          delete_left <= delete_arg;
        end
        if (delete_match || delete_passed) begin
          delete_pending <= 1'b0;
        end
      end
      if (hold_command || cancel_delete) begin
        delete_pending <= 1'b0;
      end
      if (accept_delete) begin
        delete_pending <= 1'b1;
        delete_sb <= check_sb;
        delete_arg <= check_arg;
      end
    end
  end

  // launch flags and the data start; a held or armed buffer returns fill, and
  // every seventh read of a train flags its fill slot
  logic        flag_train;
  logic [2:0]  flag_left;
  logic [7:0]  flag_number;
  logic [7:0]  flag_number_up;
  logic        flag_now;
  logic        go_pending;
  logic [7:0]  go_flag;
  logic        start_counting;
  logic [3:0]  start_left;
  logic [2:0]  trim_slots;
  logic        go_match;
  logic        go_late;

  assign flag_number_up = flag_number + 8'd1;
  assign flag_now = read_demand && (state != RUN) && !start_read && flag_train && (flag_left == 3'd0);
  assign go_ahead = check_arg[7:0] - flag_number;
  // A GO whose flag is read in the cycle of its check is matched one cycle
  // late, with that cycle's read already counted, which keeps the flag
  // compare off the check's path.
  assign accept_go = go_command && (state == ARMED) && !go_pending && !start_counting && (go_ahead != 8'd0) && !go_ahead[7];
  assign go_refused = go_command && !accept_go;
  assign go_match = flag_now && go_pending && (flag_number_up == go_flag);
  assign go_late = go_pending && (flag_number == go_flag);
  assign start_read = read_demand && (state == ARMED) && start_counting && (start_left == 4'd1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flag_train <= 1'b0;
      flag_left <= '0;
      flag_number <= '0;
      go_pending <= 1'b0;
      go_flag <= '0;
      start_counting <= 1'b0;
      start_left <= '0;
      trim_slots <= '0;
      bit_offset <= '0;
      release_sb <= '0;
    end else begin
      if (flag_now) begin
        flag_left <= FLAG_SPACING - 3'd1;
        flag_number <= flag_number_up;
      end else if (read_demand && flag_train && (state != RUN)) begin
        flag_left <= flag_left - 3'd1;
      end
      if (mark_command) begin
        flag_train <= 1'b1;
        flag_left <= '0;
        flag_number <= 8'hFF;
      end
      if (accept_go) begin
        go_pending <= 1'b1;
        go_flag <= check_arg[7:0];
      end
      if (go_match) begin
        go_pending <= 1'b0;
        start_counting <= 1'b1;
        start_left <= START_READS + {1'b0, trim_slots};
      end else if (go_late) begin
        go_pending <= 1'b0;
        start_counting <= 1'b1;
        start_left <= START_READS + {1'b0, trim_slots} - {3'd0, read_demand};
      end else if (read_demand && start_counting) begin
        start_left <= start_left - 4'd1;
      end
      if (start_read) begin
        start_counting <= 1'b0;
        flag_train <= 1'b0;
      end
      if (bits_command) begin
        bit_offset <= check_arg[4:0];
        trim_slots <= check_arg[10:8];
      end
      if (accept_release) begin
        release_sb <= check_sb;
      end
      if (hold_command || (state == IDLE)) begin
        go_pending <= 1'b0;
        start_counting <= 1'b0;
      end
      if (hold_command) begin
        flag_train <= 1'b0;
        trim_slots <= '0;
        bit_offset <= '0;
      end
    end
  end

  // read side
  assign empty = level == 7'd0;
  assign head_block = head[18];
  assign head_sb = head[19];
  assign reading = (state == RUN) || start_read;
  assign insert_busy = insert_left != 7'd0;
  assign hold_now = read_demand && (state == RUN) && hold_pending && !empty && head_block && !insert_busy;
  // insert_match lags insert_pending by a cycle, so the pending flag also
  // gates the start and a one-slot insertion cannot start twice
  assign insert_start = read_demand && reading && !hold_now && !insert_busy && !empty && head_sb && insert_pending && insert_match;
  assign underflow = read_demand && reading && !hold_now && !insert_busy && !insert_start && empty;
  assign consume = read_demand && reading && !hold_now && !insert_busy && !insert_start && !empty;
  assign read_drop = consume && head_sb && (insert_passed || impair_passed || half_passed);

  assign insert_behind = head_count - insert_sb;
  assign impair_behind = head_count - impair_sb;
  assign half_behind = head_count - half_sb;

  // The count of the oldest super-block start held is the last count
  // written plus one, less the starts held, so a load moves the older starts
  // with it. Only the low seven bits are subtracted. The upper bits take the
  // last count or that count less 128, both prepared when the count is
  // written, which keeps a 16-bit borrow chain out of the cycle. The count
  // and the number of starts held are copied in the same cycle, so a start
  // just written never shows the next count for one cycle. The matches lag
  // the buffer by three cycles, which a super-block start always spends in
  // the buffer at an operating level of four or more.
  logic [15:0] last_count_copy;
  logic [8:0]  last_high_less_copy;

  assign head_low = {1'b0, last_count_copy[6:0]} - {1'b0, held_copy};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_copy <= '0;
      last_count_copy <= 16'd1;
      last_high_less_copy <= 9'h1FF;
      head_count <= '0;
      insert_match <= 1'b0;
      impair_match <= 1'b0;
      half_match <= 1'b0;
      insert_passed <= 1'b0;
      impair_passed <= 1'b0;
      half_passed <= 1'b0;
    end else begin
      held_copy <= sb_held;
      last_count_copy <= last_count_next;
      last_high_less_copy <= last_high_less;
      head_count <= {head_low[7] ? last_high_less_copy : last_count_copy[15:7], head_low[6:0]};
      insert_match <= insert_pending && (head_count == insert_sb);
      impair_match <= impair_pending && (head_count == impair_sb);
      half_match <= half_pending && (head_count == half_sb);
      insert_passed <= insert_pending && (insert_behind != 16'd0) && !insert_behind[15];
      impair_passed <= impair_pending && (impair_behind != 16'd0) && !impair_behind[15];
      half_passed <= half_pending && (half_behind != 16'd0) && !half_behind[15];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      insert_pending <= 1'b0;
      insert_sb <= '0;
      insert_arg <= '0;
      insert_left <= '0;
      impair_pending <= 1'b0;
      impair_sb <= '0;
      half_pending <= 1'b0;
      half_sb <= '0;
      half_value <= 1'b0;
    end else begin
      if (insert_start) begin
        insert_left <= insert_arg - 7'd1;
        insert_pending <= 1'b0;
      end else if (read_demand && reading && insert_busy) begin
        insert_left <= insert_left - 7'd1;
      end
      if (consume && head_sb) begin
        if (insert_passed) begin
          insert_pending <= 1'b0;
        end
        if (impair_match || impair_passed) begin
          impair_pending <= 1'b0;
        end
        if (half_match || half_passed) begin
          half_pending <= 1'b0;
        end
      end
      if (hold_command) begin
        insert_pending <= 1'b0;
        impair_pending <= 1'b0;
        half_pending <= 1'b0;
      end
      if (cancel_insert) begin
        insert_pending <= 1'b0;
      end
      if (accept_insert) begin
        insert_pending <= 1'b1;
        insert_sb <= check_sb;
        insert_arg <= (check_arg > 16'(INSERT_LIMIT)) ? INSERT_LIMIT : check_arg[6:0];
      end
      if (accept_impair) begin
        impair_pending <= 1'b1;
        impair_sb <= check_sb;
      end
      if (accept_half) begin
        half_pending <= 1'b1;
        half_sb <= check_sb;
        half_value <= check_arg[0];
      end
    end
  end

  // arm, start and hold
  logic half_clear;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      hold_pending <= 1'b0;
      half_clear <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_release) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (hold_command || release_passed) begin
            state <= IDLE;
          end else if (flush) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (hold_command || armed_overflow) begin
            state <= IDLE;
          end else if (start_read) begin
            state <= RUN;
          end
        end
        default: begin
          if (hold_now) begin
            state <= IDLE;
          end
        end
      endcase
      if (hold_now || (state != RUN)) begin
        hold_pending <= 1'b0;
      end
      if ((state == RUN) && hold_command) begin
        hold_pending <= 1'b1;
      end
      // a held lane sends with the half-slot shift off
      if (hold_now || (hold_command && (state != RUN))) begin
        half_clear <= 1'b1;
      end else if (read_demand) begin
        half_clear <= 1'b0;
      end
    end
  end

  // pointers and counts
  logic [6:0] level_up;
  logic [6:0] level_down;
  logic [6:0] sb_held_up;
  logic [6:0] sb_held_down;

  assign level_up = level + 7'd1;
  assign level_down = level - 7'd1;
  assign sb_held_up = sb_held + 7'd1;
  assign sb_held_down = sb_held - 7'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= EB_DEPTH'(1);
      read_pointer <= EB_DEPTH'(1);
      level <= '0;
      sb_held <= '0;
      last_count_next <= 16'd1;
      last_high_less <= 9'h1FF;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[EB_DEPTH-2:0], write_pointer[EB_DEPTH-1]};
      end
      if (write && track_sb_start) begin
        last_count_next <= sb_count + 16'd1;
        last_high_less <= 9'((sb_count - 16'd127) >> 7);
      end
      if (flush) begin
        read_pointer <= write_pointer;
        level <= 7'd1;
        sb_held <= 7'(track_sb_start);
      end else begin
        if (consume || drop_oldest) begin
          read_pointer <= {read_pointer[EB_DEPTH-2:0], read_pointer[EB_DEPTH-1]};
        end
        case ({write, consume || drop_oldest})
          2'b10: level <= level_up;
          2'b01: level <= level_down;
          default: level <= level;
        endcase
        case ({write && track_sb_start, (consume || drop_oldest) && head_sb})
          2'b10: sb_held <= sb_held_up;
          2'b01: sb_held <= sb_held_down;
          default: sb_held <= sb_held;
        endcase
      end
    end
  end

  // read port and status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_slot <= '0;
      read_impair_go <= 1'b0;
      read_half_go <= 1'b0;
      read_half <= 1'b0;
      read_flag <= 1'b0;
      released <= 1'b0;
      gen_space <= 1'b0;
      cmd_drop <= 1'b0;
      elastic_error <= 1'b0;
    end else begin
      read_valid <= read_demand;
      read_slot <= consume ? head[18:0] : {flag_now, fill_slot};
      read_flag <= flag_now || insert_start;
      read_impair_go <= consume && head_sb && impair_match;
      read_half_go <= (consume && head_sb && half_match) || (read_demand && half_clear);
      read_half <= !half_clear && half_value;
      released <= (state == ARMED) || (state == RUN);
      // Held and waiting buffers drop their oldest slot when full and keep
      // room. An armed buffer keeps every slot, and its room follows the
      // level as while reading.
      gen_space <= (level <= SPACE_LEVEL) || (state == IDLE) || (state == WAIT);
      cmd_drop <= command_refused || read_drop || hold_drop || fill_replaced || (track_valid && track_sb_start && delete_passed)
                  || release_refused || go_refused || release_passed || armed_overflow;
      elastic_error <= overflow || underflow || release_passed || armed_overflow;
    end
  end

endmodule
