// Sixteen channel controllers: request queues, credits and tag responses
module vlsu_channel_model
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [CHANNELS-1:0] req_valid,
  input  logic [CHANNELS*48-1:0] req_data,
  output logic [CHANNELS-1:0] rsp_valid,
  output logic [CHANNELS*TRACK_TAG_W-1:0] rsp_tag,
  output logic [CHANNELS-1:0] credit
);

  // knobs, set by the test
  int service_min [CHANNELS];
  int service_max [CHANNELS];
  int response_min [CHANNELS];
  int response_max [CHANNELS];
  bit withhold [CHANNELS];
  bit hold [CHANNELS];

  // Credit pacing. With credit_delay above 0 the first credit_keep requests
  // keep their credits and every later one returns its credit that many
  // cycles after the request. With credit_chance above 0 each owed credit
  // is returned with that percentage per cycle. Owed credits drain at one
  // per cycle once both are 0. With scramble set, responses leave in due
  // order rather than queue order.
  int credit_delay [CHANNELS];
  int credit_keep [CHANNELS];
  int credit_chance [CHANNELS];
  bit scramble [CHANNELS];
  int owed [CHANNELS];
  int kept [CHANNELS];
  longint credit_due [CHANNELS][$];

  // the same knobs for every channel, applied at the next edge
  bit setup_pending;
  int setup_service_min;
  int setup_service_max;
  int setup_response_min;
  int setup_response_max;

  // one-cycle injections that bypass the queues
  bit inject_credit [CHANNELS];
  bit inject_response [CHANNELS];
  logic [TRACK_TAG_W-1:0] inject_tag [CHANNELS];

  // Tags from before a core reset, driven in turn on every edge from
  // stale_from to stale_to after the release
  int unsigned stale_tags [CHANNELS][$];
  int stale_from;
  int stale_to;
  int stale_driven;

  // queue and response order
  int unsigned queue_tag [CHANNELS][$];
  longint queue_time [CHANNELS][$];
  int unsigned response_tag [CHANNELS][$];
  longint response_time [CHANNELS][$];
  longint last_response [CHANNELS];

  longint cycle;
  int edges;

  initial begin
    cycle = 0;
    edges = 0;
    setup_pending = 0;
    stale_from = 0;
    stale_to = 0;
    stale_driven = 0;
    rsp_valid = '0;
    rsp_tag = '0;
    credit = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      service_min[c] = 0;
      service_max[c] = 0;
      response_min[c] = 1;
      response_max[c] = 4;
      withhold[c] = 0;
      hold[c] = 0;
      credit_delay[c] = 0;
      credit_keep[c] = 0;
      credit_chance[c] = 0;
      scramble[c] = 0;
      owed[c] = 0;
      kept[c] = 0;
      inject_credit[c] = 0;
      inject_response[c] = 0;
      inject_tag[c] = '0;
      last_response[c] = 0;
    end
  end

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int pending();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      count += queue_tag[c].size() + response_tag[c].size();
    end
    return count;
  endfunction

  function automatic int credits_owed();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      count += owed[c] + credit_due[c].size();
    end
    return count;
  endfunction

  function automatic int queued(int c);
    return queue_tag[c].size();
  endfunction

  // Outputs change after the edge, so a value driven now is sampled by the
  // unit at the next edge. Credits and responses start at the fourth edge
  // after reset release, the first that the unit honours.
  always @(posedge clk) begin
    logic [CHANNELS-1:0] next_credit;
    logic [CHANNELS-1:0] next_valid;
    logic [CHANNELS*TRACK_TAG_W-1:0] next_tag;
    bit live;

    cycle = cycle + 1;
    if (!rst_n) begin
      edges = 0;
    end else begin
      edges = edges + 1;
    end
    live = rst_n && (edges + 1 >= 4);
    next_credit = '0;
    next_valid = '0;
    next_tag = '0;

    for (int c = 0; c < CHANNELS; c++) begin
      if (setup_pending) begin
        service_min[c] = setup_service_min;
        service_max[c] = setup_service_max;
        response_min[c] = setup_response_min;
        response_max[c] = setup_response_max;
        withhold[c] = 0;
        hold[c] = 0;
      end
      if (!rst_n) begin
        queue_tag[c].delete();
        queue_time[c].delete();
        response_tag[c].delete();
        response_time[c].delete();
        last_response[c] = 0;
        owed[c] = 0;
        kept[c] = 0;
        credit_due[c].delete();
      end else if (req_valid[c]) begin
        queue_tag[c].push_back(int'(req_data[48*c+40 +: TRACK_TAG_W]));
        queue_time[c].push_back(cycle + pick(service_min[c], service_max[c]));
        if (credit_delay[c] > 0) begin
          if (kept[c] < credit_keep[c]) begin
            kept[c]++;
            owed[c]++;
          end else begin
            credit_due[c].push_back(cycle + credit_delay[c] - 1);
          end
        end
      end

      // serve the queue head and return its credit, unless paced
      if (live && !withhold[c] && queue_tag[c].size() > 0 && queue_time[c][0] <= cycle) begin
        longint due;
        due = cycle + pick(response_min[c], response_max[c]);
        if (due < last_response[c] && !scramble[c]) begin
          due = last_response[c];
        end
        last_response[c] = due;
        response_tag[c].push_back(queue_tag[c].pop_front());
        response_time[c].push_back(due);
        void'(queue_time[c].pop_front());
        if (credit_chance[c] > 0) begin
          owed[c]++;
        end else if (credit_delay[c] == 0) begin
          next_credit[c] = 1'b1;
        end
      end

      // paced and owed credits
      if (live && credit_due[c].size() > 0 && credit_due[c][0] <= cycle) begin
        void'(credit_due[c].pop_front());
        next_credit[c] = 1'b1;
      end else if (live && !next_credit[c] && owed[c] > 0 && credit_delay[c] == 0 &&
                   (credit_chance[c] == 0 || int'($urandom_range(99)) < credit_chance[c])) begin
        owed[c]--;
        next_credit[c] = 1'b1;
      end

      // respond in queue order, or by due time when scrambled, after any
      // injected response of this cycle
      if (inject_response[c]) begin
        next_valid[c] = 1'b1;
        next_tag[TRACK_TAG_W*c +: TRACK_TAG_W] = inject_tag[c];
        inject_response[c] = 0;
      end else if (rst_n && stale_tags[c].size() > 0 && edges + 1 >= stale_from && edges + 1 <= stale_to) begin
        next_valid[c] = 1'b1;
        next_tag[TRACK_TAG_W*c +: TRACK_TAG_W] = TRACK_TAG_W'(stale_tags[c][0]);
        stale_tags[c].push_back(stale_tags[c].pop_front());
        stale_driven++;
      end else if (live && !hold[c] && response_tag[c].size() > 0) begin
        int ready;
        ready = -1;
        if (!scramble[c]) begin
          ready = response_time[c][0] <= cycle ? 0 : -1;
        end else begin
          foreach (response_time[c][i]) begin
            if (response_time[c][i] <= cycle) begin
              ready = i;
              break;
            end
          end
        end
        if (ready >= 0) begin
          next_valid[c] = 1'b1;
          next_tag[TRACK_TAG_W*c +: TRACK_TAG_W] = TRACK_TAG_W'(response_tag[c][ready]);
          response_tag[c].delete(ready);
          response_time[c].delete(ready);
        end
      end

      if (inject_credit[c] && !next_credit[c]) begin
        next_credit[c] = 1'b1;
        inject_credit[c] = 0;
      end
    end

    setup_pending = 0;
    credit <= next_credit;
    rsp_valid <= next_valid;
    rsp_tag <= next_tag;
  end

endmodule
