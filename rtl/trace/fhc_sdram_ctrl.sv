// SDR SDRAM controller for trace capture writes, readout bursts and refresh.
module fhc_sdram_ctrl #(
  parameter int POWER_UP_CYCLES  = 9831,  // 100 us at 98.304 MHz
  parameter int REFRESH_INTERVAL = 1500,
  parameter int READ_LATENCY     = 6,     // READ on the outputs to beat 0 taken from sdram_dq_in
  parameter int STALL_CYCLES     = 0      // test only: idle cycles added after every burst
) (
  input  logic        clk,
  input  logic        rst_n,

  // SDRAM
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,

  output logic        initialized,

  // CAPTURE WORDS
  input  logic        capture_busy,       // synchronized from core
  input  logic        word_valid,
  input  logic [33:0] word_data,          // {last, first, word}
  output logic        word_take,
  output logic        last_written,       // pulse

  // READOUT
  input  logic        request_valid,      // pulse
  input  logic [22:0] request_address,
  input  logic [8:0]  request_count,
  output logic        request_done,       // pulse
  output logic [2:0]  request_status,
  output logic        read_word_valid,
  output logic [31:0] read_word,
  input  logic        read_space,         // the readout FIFO has room for two bursts
  input  logic        read_held           // the readout FIFO is held by a reset
);

  // TIMING, IN CYCLES OF 10.17 NS
  localparam int T_RCD = 2, T_RP = 2, T_RAS = 5, T_WR = 2, T_RFC = 7, T_MRD = 2, BURST = 8;
  localparam logic [11:0] MODE = 12'h023;  // burst 8, sequential, CAS latency 2, burst write

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP = 4'b0111, CMD_ACTIVE = 4'b0011, CMD_READ = 4'b0101,
                         CMD_WRITE = 4'b0100, CMD_PRECHARGE = 4'b0010,
                         CMD_REFRESH = 4'b0001, CMD_MODE = 4'b0000;

  logic [2:0]  beat;                      // write beats still to send after the command
  logic        burst_buffer;

  // WRITE GATHER
  // Two burst buffers fill in turn. A buffer closes when its eighth word arrives, at the
  // capture's last word, or when a first word must restart the ring at address 0.
  logic [31:0] buffer_data [2][8];
  logic [7:0]  buffer_mask [2];
  logic [1:0]  buffer_ready;
  logic [1:0]  buffer_last;
  logic [19:0] buffer_group [2];
  logic        gather_select, burst_select;
  logic [22:0] write_address;
  logic        word_first, word_last;
  logic        close_for_first;
  logic [22:0] place_address;
  logic        stage_valid, gather_take;
  logic [33:0] stage_data;

  // The FIFO's block RAM output is registered here before the gather logic uses it.
  assign word_take = word_valid && (!stage_valid || gather_take);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (word_take)
      stage_valid <= 1'b1;
    else if (gather_take)
      stage_valid <= 1'b0;

  always_ff @(posedge clk)
    if (word_take)
      stage_data <= word_data;

  assign word_last  = stage_data[33];
  assign word_first = stage_data[32];
  assign close_for_first = stage_valid && word_first && buffer_mask[gather_select] != 8'd0;
  assign gather_take = stage_valid && initialized && !buffer_ready[gather_select] && !close_for_first;
  assign place_address = word_first ? 23'd0 : write_address;

  logic burst_start;                      // the write command of buffer burst_select goes out
  logic burst_release;                    // the last beat of buffer burst_buffer goes out

  always_ff @(posedge clk)
    if (gather_take)
      buffer_data[gather_select][place_address[2:0]] <= stage_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_mask[0]  <= '0;
      buffer_mask[1]  <= '0;
      buffer_ready    <= '0;
      buffer_last     <= '0;
      buffer_group[0] <= '0;
      buffer_group[1] <= '0;
      gather_select   <= 1'b0;
      write_address   <= '0;
    end else begin
      if (burst_release) begin
        buffer_ready[burst_buffer] <= 1'b0;
        buffer_mask[burst_buffer]  <= '0;
        buffer_last[burst_buffer]  <= 1'b0;
      end

      if (close_for_first && !buffer_ready[gather_select]) begin
        buffer_ready[gather_select] <= 1'b1;
        gather_select <= !gather_select;
      end else if (gather_take) begin
        buffer_mask[gather_select][place_address[2:0]] <= 1'b1;
        buffer_group[gather_select] <= place_address[22:3];
        write_address <= place_address + 23'd1;
        if (place_address[2:0] == 3'd7 || word_last) begin
          buffer_ready[gather_select] <= 1'b1;
          buffer_last[gather_select]  <= word_last;
          gather_select <= !gather_select;
        end
      end
    end
  end

  // READOUT STATE
  logic        read_active;
  logic [22:0] read_address;              // next group to read, 8-word aligned
  logic [8:0]  read_remaining;
  logic [2:0]  read_skip;                 // words before the requested address in the group
  logic        request_waiting;
  logic [22:0] waiting_address;
  logic [8:0]  waiting_count;

  // READ PIPELINE
  localparam int PIPE = READ_LATENCY + BURST - 1;
  logic [PIPE-1:0] beat_pipe;
  logic [PIPE-1:0] keep_pipe;
  logic [7:0]      burst_keep;
  logic [3:0]      burst_take;

  // COMMAND SEQUENCER
  typedef enum logic [2:0] { POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN } phase_t;
  phase_t      phase;
  logic [13:0] power_count;
  logic        init_second;
  logic [3:0]  wait_count;
  logic [2:0]  ras_elapsed;
  logic [2:0]  recovery_elapsed;
  logic        open_valid;
  logic [1:0]  open_bank;
  logic [11:0] open_row;
  logic [10:0] refresh_count;
  logic        refresh_due;
  logic [BURST+T_WR-1:0] last_pipe;      // one bit per last burst, so back-to-back ones stay apart

  // The next command is planned one cycle ahead in registers. Every command that changes
  // what the plan reads waits at least one cycle, so the plan is never stale when used.
  logic        want_read, want_write;
  logic [1:0]  target_bank;
  logic [11:0] target_row;
  logic [8:0]  target_column;
  logic        target_open, may_precharge;
  logic        plan_read, plan_write;
  logic [1:0]  plan_bank;
  logic [11:0] plan_row;
  logic [8:0]  plan_column;
  logic        plan_open;
  logic        space_seen;

  assign want_read  = read_active && space_seen && !read_held;
  assign want_write = buffer_ready[burst_select] && !(beat != 0 && burst_buffer == burst_select) &&
                      beat_pipe == '0;

  always_comb begin
    if (want_read) begin
      target_bank   = read_address[10:9];
      target_row    = read_address[22:11];
      target_column = {read_address[8:3], 3'b000};
    end else begin
      target_bank   = buffer_group[burst_select][7:6];
      target_row    = buffer_group[burst_select][19:8];
      target_column = {buffer_group[burst_select][5:0], 3'b000};
    end
  end

  assign target_open = open_valid && open_bank == target_bank && open_row == target_row;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      space_seen  <= 1'b0;
      plan_read   <= 1'b0;
      plan_write  <= 1'b0;
      plan_bank   <= '0;
      plan_row    <= '0;
      plan_column <= '0;
      plan_open   <= 1'b0;
    end else begin
      space_seen  <= read_space;
      plan_read   <= want_read;
      plan_write  <= want_write;
      plan_bank   <= target_bank;
      plan_row    <= target_row;
      plan_column <= target_column;
      plan_open   <= target_open;
    end

  assign may_precharge = ras_elapsed >= 3'(T_RAS) && recovery_elapsed >= 3'(T_WR) && beat == 3'd0;

  // Words of the next burst to deliver, from the skip at the start to the remaining count.
  // They are registered like the plan, because a READ follows its predecessor or the
  // request by at least two cycles.
  logic [3:0] next_take;

  always_comb
    next_take = (read_remaining > 9'(8 - 32'(read_skip))) ? 4'(8 - 32'(read_skip))
                                                          : 4'(read_remaining);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst_take <= '0;
      burst_keep <= '0;
    end else begin
      burst_take <= next_take;
      for (int i = 0; i < 8; i++)
        burst_keep[i] <= 3'(i) >= read_skip &&
                         (read_remaining[8:3] != 6'd0 || read_remaining[2:0] > 3'(i) - read_skip);
    end

  logic [3:0]  command;
  logic        issue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= POWER_UP;
      power_count      <= '0;
      init_second      <= 1'b0;
      initialized      <= 1'b0;
      wait_count       <= '0;
      ras_elapsed      <= '0;
      recovery_elapsed <= 3'(T_WR);
      open_valid       <= 1'b0;
      open_bank        <= '0;
      open_row         <= '0;
      refresh_count    <= '0;
      refresh_due      <= 1'b0;
      beat             <= '0;
      burst_buffer     <= 1'b0;
      burst_select     <= 1'b0;
      last_pipe        <= '0;
      sdram_cke        <= 1'b1;
      command          <= CMD_NOP;
      sdram_ba         <= '0;
      sdram_addr       <= '0;
      sdram_dqm        <= '1;
      sdram_dq_oe      <= 1'b0;
    end else begin
      command     <= CMD_NOP;
      sdram_dq_oe <= 1'b0;
      sdram_dqm   <= '0;

      if (wait_count != 0)
        wait_count <= wait_count - 4'd1;
      if (ras_elapsed != 3'd7)
        ras_elapsed <= ras_elapsed + 3'd1;
      if (recovery_elapsed != 3'd7)
        recovery_elapsed <= recovery_elapsed + 3'd1;

      last_pipe <= last_pipe >> 1;

      if (initialized) begin
        if (refresh_count == 11'(REFRESH_INTERVAL - 1)) begin
          refresh_count <= '0;
          refresh_due   <= 1'b1;
        end else
          refresh_count <= refresh_count + 11'd1;
      end

      // Write beats after the command
      if (beat != 0) begin
        beat             <= beat - 3'd1;
        sdram_dq_oe      <= 1'b1;
        sdram_dqm        <= {4{!buffer_mask[burst_buffer][3'd0 - beat]}};
        recovery_elapsed <= '0;
      end

      case (phase)
        POWER_UP: begin
          sdram_cke <= 1'b1;
          if (power_count == 14'(POWER_UP_CYCLES - 1))
            phase <= INIT_PRECHARGE;
          else
            power_count <= power_count + 14'd1;
        end

        INIT_PRECHARGE: begin
          command        <= CMD_PRECHARGE;
          sdram_addr     <= 12'h400;         // all banks
          wait_count     <= 4'(T_RP - 1);
          phase          <= INIT_REFRESH;
        end

        INIT_REFRESH:
          if (wait_count == 0) begin
            command     <= CMD_REFRESH;
            wait_count  <= 4'(T_RFC - 1);
            init_second <= !init_second;
            if (init_second)
              phase <= INIT_MODE;
          end

        INIT_MODE:
          if (wait_count == 0) begin
            command    <= CMD_MODE;
            sdram_ba   <= '0;
            sdram_addr <= MODE;
            wait_count <= 4'(T_MRD - 1);
            phase      <= RUN;
          end

        RUN: begin
          if (wait_count == 0 && command == CMD_NOP && !initialized)
            initialized <= 1'b1;

          if (wait_count == 0 && initialized) begin
            if (refresh_due) begin
              if (open_valid) begin
                if (may_precharge) begin
                  command    <= CMD_PRECHARGE;
                  sdram_ba   <= open_bank;
                  sdram_addr <= '0;
                  open_valid <= 1'b0;
                  wait_count <= 4'(T_RP - 1);
                end
              end else begin
                command     <= CMD_REFRESH;
                refresh_due <= 1'b0;
                wait_count  <= 4'(T_RFC - 1);
              end
            end else if (plan_read || plan_write) begin
              if (!plan_open) begin
                if (open_valid) begin
                  if (may_precharge) begin
                    command    <= CMD_PRECHARGE;
                    sdram_ba   <= open_bank;
                    sdram_addr <= '0;
                    open_valid <= 1'b0;
                    wait_count <= 4'(T_RP - 1);
                  end
                end else begin
                  command     <= CMD_ACTIVE;
                  sdram_ba    <= plan_bank;
                  sdram_addr  <= plan_row;
                  open_valid  <= 1'b1;
                  open_bank   <= plan_bank;
                  open_row    <= plan_row;
                  ras_elapsed <= '0;
                  wait_count  <= 4'(T_RCD - 1);
                end
              end else if (plan_read) begin
                command    <= CMD_READ;
                sdram_ba   <= plan_bank;
                sdram_addr <= {3'b000, plan_column};
                wait_count <= 4'(BURST - 1 + STALL_CYCLES);
              end else begin
                command          <= CMD_WRITE;
                sdram_ba         <= plan_bank;
                sdram_addr       <= {3'b000, plan_column};
                sdram_dq_oe      <= 1'b1;
                sdram_dqm        <= {4{!buffer_mask[burst_select][0]}};
                recovery_elapsed <= '0;
                beat             <= 3'(BURST - 1);
                burst_buffer     <= burst_select;
                burst_select     <= !burst_select;
                wait_count       <= 4'(BURST - 1 + STALL_CYCLES);
                if (buffer_last[burst_select])
                  last_pipe[BURST+T_WR-1] <= 1'b1;
              end
            end
          end
        end

        default: phase <= POWER_UP;
      endcase
    end
  end

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;
  assign issue_read = phase == RUN && initialized && wait_count == 0 && !refresh_due &&
                      plan_read && plan_open;
  assign last_written = last_pipe[0];

  // A buffer is freed with its last beat, so the gather side never refills it early.
  assign burst_start = phase == RUN && initialized && wait_count == 0 && !refresh_due &&
                       !plan_read && plan_write && plan_open;
  assign burst_release = beat == 3'd1;

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (burst_start)
      sdram_dq_out <= buffer_data[burst_select][0];
    else if (beat != 0)
      sdram_dq_out <= buffer_data[burst_buffer][3'd0 - beat];
  end

  // READOUT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active     <= 1'b0;
      read_address    <= '0;
      read_remaining  <= '0;
      read_skip       <= '0;
      request_waiting <= 1'b0;
      waiting_address <= '0;
      waiting_count   <= '0;
      request_done    <= 1'b0;
      request_status  <= '0;
    end else begin
      request_done <= 1'b0;

      if (request_valid) begin
        if (!initialized) begin
          request_done   <= 1'b1;
          request_status <= 3'd5;
        end else if (capture_busy) begin
          request_done   <= 1'b1;
          request_status <= 3'd4;
        end else begin
          request_waiting <= 1'b1;
          waiting_address <= request_address;
          waiting_count   <= request_count;
        end
      end

      if (request_waiting && !read_active && beat_pipe == '0) begin
        request_waiting <= 1'b0;
        request_done    <= 1'b1;
        request_status  <= 3'd0;
        read_active     <= 1'b1;
        read_address    <= {waiting_address[22:3], 3'b000};
        read_skip       <= waiting_address[2:0];
        read_remaining  <= waiting_count;
      end

      if (issue_read) begin
        read_address   <= read_address + 23'd8;
        read_skip      <= '0;
        read_remaining <= read_remaining - 9'(burst_take);
        if (read_remaining == 9'(burst_take))
          read_active <= 1'b0;
      end

      if (read_held) begin
        read_active     <= 1'b0;
        request_waiting <= 1'b0;
      end
    end
  end

  // Beat 0 of a READ registered at edge e is taken at edge e + READ_LATENCY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pipe <= '0;
      keep_pipe <= '0;
    end else begin
      beat_pipe <= beat_pipe >> 1;
      keep_pipe <= keep_pipe >> 1;
      if (issue_read) begin
        beat_pipe <= (beat_pipe >> 1) | (PIPE'(8'hFF) << (READ_LATENCY - 1));
        keep_pipe <= (keep_pipe >> 1) | (PIPE'(burst_keep) << (READ_LATENCY - 1));
      end
      if (read_held)
        keep_pipe <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_word_valid <= 1'b0;
    else
      read_word_valid <= keep_pipe[0] && !read_held;

  always_ff @(posedge clk)
    read_word <= sdram_dq_in;

endmodule
