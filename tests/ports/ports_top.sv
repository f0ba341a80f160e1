`timescale 1ns/1ps

module ports_top;
  ncp_rx_tb u_tb ();

  // the pointer cycles of a status beat must lie between L - POINTER_SLACK and L, L being the cycles from the
  // edge that takes the symbol's last subcarrier to the edge at which the beat is first offered. the RTL of
  // release 1.3 reports exactly L - 8 for a symbol whose job is taken at once: its count starts when the
  // decoder takes the job, after the end of symbol has passed the input port register, the writer and the
  // job queue and the decoder's root gate has opened, and stops when the beat goes to the output unit, whose
  // beat FIFO and port register come before out_valid. a count from the last subcarrier itself has the same
  // stages at its end and fewer at its start
  localparam int POINTER_SLACK = 8;
  localparam int SHOWN = 12;

  bit plc_check = 1'b0;
  bit pointer_check = 1'b0;
  int pointer_budget = 0;
  int plc_wait = 10000;

  initial begin
    plc_check = $test$plusargs("plc_check");
    pointer_check = $test$plusargs("pointer_check");
    void'($value$plusargs("pointer_budget=%d", pointer_budget));
    void'($value$plusargs("plc_wait=%d", plc_wait));
  end

  // symbols in input order: the edge that took each one's last subcarrier
  longint last_subcarrier [$];
  longint open_last = -1;
  int     open_count = 0;
  int     symbols = 0;

  // PLC codewords by the edge that took their 96th subcarrier
  longint plc_complete [$];
  int     plc_taken = 0;

  // sampled in the low phase, after the bench has driven in_valid and out_ready, so that a transfer
  // seen here happens on the next edge, u_tb.cycle + 1
  bit beat_noted = 1'b0;

  always @(negedge u_tb.in_clk) begin
    #(u_tb.period_ns / 4.0);
    if (u_tb.in_on && u_tb.in_valid === 1'b1 && u_tb.in_ready === 1'b1) begin
      if (u_tb.in_type == 2'd0) begin
        open_last = u_tb.cycle + 1;
        open_count++;
        if (u_tb.in_data[25:24] == 2'd1) begin
          plc_taken++;
          if (plc_taken % 96 == 0) plc_complete.push_back(u_tb.cycle + 1);
        end
      end else if (u_tb.in_type == 2'd1 && open_count > 0) begin
        last_subcarrier.push_back(open_last);
        symbols++;
        open_count = 0;
      end
    end
    if (u_tb.out_valid === 1'b1 && u_tb.out_ready === 1'b1) beat_noted = 1'b0;
  end

  // first offer of each beat, a quarter cycle after the edge that loads the port register, which is
  // ahead of the bench's own comparison of the beat
  int     statuses = 0;
  int     pointer_misses = 0;
  int     budget_misses = 0;
  longint pointer_reported_worst = -1;
  int     pointer_worst_symbol = -1;
  longint pointer_offered_worst = -1;
  longint offset_low = -1;
  longint offset_high = -1;
  int     plc_next = 0;
  bit     plc_second = 1'b0;
  int     plc_messages = 0;
  longint plc_latency_worst = -1;
  string  plc_fault = "";

  task automatic status_offered(input longint at);
    longint reported;
    longint span;
    int     number;
    number = statuses;
    statuses++;
    reported = longint'(u_tb.out_llr[50:35]);
    if (last_subcarrier.size() == 0) begin
      $display("pointer: status beat %0d offered at edge %0d with no symbol ended at the input", number, at);
      pointer_misses++;
      return;
    end
    span = at - last_subcarrier.pop_front();
    if (reported > pointer_reported_worst) begin
      pointer_reported_worst = reported;
      pointer_worst_symbol = number;
    end
    if (span > pointer_offered_worst) pointer_offered_worst = span;
    if (offset_low < 0 || span - reported < offset_low) offset_low = span - reported;
    if (span - reported > offset_high) offset_high = span - reported;
    if (pointer_check && (reported > span || reported < span - POINTER_SLACK)) begin
      if (pointer_misses < SHOWN)
        $display("pointer FAIL symbol %0d (number %0d): %0d pointer cycles reported, status offered %0d cycles after its last subcarrier, outside [%0d, %0d]",
                 number, u_tb.out_llr[7:0], reported, span, span - POINTER_SLACK, span);
      pointer_misses++;
    end
    if (pointer_check && pointer_budget > 0 && reported > pointer_budget) begin
      $display("pointer FAIL symbol %0d (number %0d): %0d pointer cycles reported, over the budget of %0d",
               number, u_tb.out_llr[7:0], reported, pointer_budget);
      budget_misses++;
    end
  endtask

  task automatic plc_offered(input longint at);
    int number;
    bit first;
    bit last;
    number = int'(u_tb.out_tag[10:0]);
    first = u_tb.out_tag[13];
    last = u_tb.out_tag[12];
    if (!plc_check || plc_fault != "") return;
    if (!plc_second && first && !last && number != plc_next % 2048) begin
      if (number == plc_next % 2048 + 1)
        plc_fault = $sformatf("PLC message %0d follows message %0d: codeword %0d dropped", number, plc_next - 1, plc_next);
      else if (number > plc_next % 2048)
        plc_fault = $sformatf("PLC message %0d follows message %0d: codewords %0d to %0d dropped",
                              number, plc_next - 1, plc_next, number - 1);
      else
        plc_fault = $sformatf("PLC message %0d where %0d is next", number, plc_next);
    end else if (!plc_second && !(first && !last)) begin
      plc_fault = $sformatf("PLC beat of codeword %0d is not the first beat of a message (tag %h)", number, u_tb.out_tag);
    end else if (plc_second && (first || !last || number != plc_next % 2048)) begin
      plc_fault = $sformatf("second beat of PLC message %0d has tag %h", plc_next, u_tb.out_tag);
    end
    if (plc_fault != "") begin
      u_tb.fail(plc_fault);
      return;
    end
    if (!plc_second) begin
      if (plc_complete.size() == 0) begin
        plc_fault = $sformatf("PLC message %0d before its 96th PLC subcarrier was taken", number);
        u_tb.fail(plc_fault);
        return;
      end
      if (at - plc_complete[0] > plc_latency_worst) plc_latency_worst = at - plc_complete[0];
      void'(plc_complete.pop_front());
      plc_second = 1'b1;
    end else begin
      plc_second = 1'b0;
      plc_next++;
      plc_messages++;
    end
  endtask

  always @(posedge u_tb.out_clk) begin
    #(u_tb.period_ns / 4.0);
    if (u_tb.out_on && !u_tb.finished && u_tb.out_valid === 1'b1 && !beat_noted) begin
      beat_noted = 1'b1;
      case (u_tb.out_tag[15:14])
        2'd1: plc_offered(u_tb.cycle + 1);
        2'd2: status_offered(u_tb.cycle + 1);
        default: ;
      endcase
    end
  end

  function automatic string missing_plc();
    int complete;
    complete = plc_taken / 96;
    if (plc_messages >= complete) return "";
    return $sformatf("PLC codewords without a message: %0d to %0d (%0d of %0d), %0d messages sent in order",
                     plc_messages, complete - 1, complete - plc_messages, complete, plc_messages);
  endfunction

  bit figures_shown = 1'b0;

  task automatic show_figures();
    if (figures_shown) return;
    figures_shown = 1'b1;
    $display("pointer: %0d status beats, offer minus reported from %0d to %0d cycles, %0d outside the window of %0d",
             statuses, offset_low, offset_high, pointer_misses, POINTER_SLACK);
    $display("FIGURE pointer_reported_worst %0d", pointer_reported_worst);
    $display("FIGURE pointer_offered_worst %0d", pointer_offered_worst);
    if (pointer_budget > 0)
      $display("pointer budget: symbol %0d reports the most, %0d cycles, against %0d", pointer_worst_symbol,
               pointer_reported_worst, pointer_budget);
    if (plc_check) begin
      $display("plc: %0d subcarriers, %0d codewords, %0d messages in order", plc_taken, plc_taken / 96, plc_messages);
      $display("FIGURE plc_latency_worst %0d", plc_latency_worst);
    end
  endtask

  // messages still missing once the input is taken, every symbol has its status beat and no PLC beat has
  // been offered for plc_wait cycles; the decoder then has no NCP work left, so that is far longer than
  // two PLC decodes at the limit
  longint plc_seen = 0;

  always @(posedge u_tb.in_clk) if (u_tb.out_valid === 1'b1 && u_tb.out_tag[15:14] == 2'd1) plc_seen = u_tb.cycle;

  initial begin : plc_timeout
    longint quiet;
    wait (u_tb.in_on);
    if (!plc_check) disable plc_timeout;
    wait (u_tb.finished || (u_tb.in_index >= u_tb.stim_count && statuses >= symbols && open_count == 0));
    quiet = u_tb.cycle;
    while (!u_tb.finished && !u_tb.draining) begin
      if (plc_seen > quiet) quiet = plc_seen;
      if (u_tb.cycle - quiet >= plc_wait && missing_plc() != "") begin
        show_figures();
        u_tb.fail(missing_plc());
      end
      @(posedge u_tb.in_clk);
    end
  end

  // verdict before the bench's own
  initial begin : verdict
    string failed;
    wait (u_tb.draining || u_tb.finished);
    if (u_tb.finished) disable verdict;
    show_figures();
    failed = "";
    if (pointer_check && pointer_misses > 0)
      failed = {failed, $sformatf(" pointer window on %0d of %0d symbols", pointer_misses, statuses)};
    if (pointer_check && budget_misses > 0)
      failed = {failed, $sformatf(" pointer budget on %0d of %0d symbols", budget_misses, statuses)};
    if (pointer_check && statuses != symbols)
      failed = {failed, $sformatf(" %0d status beats for %0d symbols", statuses, symbols)};
    if (plc_check && missing_plc() != "") failed = {failed, " ", missing_plc()};
    if (failed != "") u_tb.fail({"ports:", failed});
  end

  final show_figures();
endmodule
