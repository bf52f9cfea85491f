package cng_stimulus_pkg;

  import cng_pkg::*;

  // xorshift64*, so that a run repeats from its seed on any simulator
  class cng_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 64'h0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1)
        return 0;
      value = next() >> 33;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [31:0] word();
      return 32'(next() >> 32);
    endfunction

  endclass

  typedef struct {
    int queue;
    int weight;
    int flows;
    int depth;
    int depth_low;
    int depth_high;
    int depth_step;
  } queue_plan_t;

  // one port's dequeue stream: a weighted queue mix with a depth walk per
  // queue, sojourn that follows the depth, and a few flows per queue
  class cng_traffic;

    cng_random random;
    int rate;
    queue_plan_t plan [$];
    int total_weight;
    int length_low;
    int length_high;
    int ns_per_cell;
    int late_per_mille;
    int stale_per_mille;
    int flow_base;

    function new(longint unsigned seed);
      random = new(seed);
      rate = 0;
      total_weight = 0;
      length_low = 75;
      length_high = 75;
      ns_per_cell = 2;
      late_per_mille = 5;
      stale_per_mille = 5;
      flow_base = int'(seed & 64'hFFFF);
    endfunction

    function void clear();
      plan.delete();
      total_weight = 0;
    endfunction

    function void add_queue(int queue, int weight, int flows, int depth_low, int depth_high, int depth_step);
      queue_plan_t entry;
      entry.queue = queue;
      entry.weight = weight;
      entry.flows = flows;
      entry.depth = (depth_low + depth_high) / 2;
      entry.depth_low = depth_low;
      entry.depth_high = depth_high;
      entry.depth_step = depth_step;
      plan.push_back(entry);
      total_weight += weight;
    endfunction

    function logic [15:0] flow_hash(int queue, int flow);
      int mixed;
      mixed = (queue * 40503 + (flow + flow_base) * 2654435) ^ ((flow + flow_base) << 7);
      return 16'(mixed ^ (mixed >> 16));
    endfunction

    function bit next(logic [31:0] stamp, output descriptor_t d);
      int pick;
      int index;
      int sojourn;
      d = '0;
      if (plan.size() == 0 || !random.chance(rate))
        return 1'b0;

      pick = random.below(total_weight);
      index = 0;
      while (pick >= plan[index].weight) begin
        pick -= plan[index].weight;
        index++;
      end

      plan[index].depth += random.range(-plan[index].depth_step, plan[index].depth_step);
      if (plan[index].depth < plan[index].depth_low)
        plan[index].depth = plan[index].depth_low;
      if (plan[index].depth > plan[index].depth_high)
        plan[index].depth = plan[index].depth_high;

      sojourn = plan[index].depth * ns_per_cell + random.below(64);
      if (random.chance(late_per_mille))
        sojourn = -random.range(1, 4000);
      else if (random.chance(stale_per_mille))
        sojourn = random.range(1 << 20, 1 << 24);

      d.queue = 7'(plan[index].queue);
      d.flow_hash = flow_hash(plan[index].queue, random.below(plan[index].flows));
      d.length = 14'(random.range(length_low, length_high));
      d.depth = 16'(plan[index].depth);
      d.enq_time = stamp - 32'(sojourn);
      d.ecn = 2'(random.below(4));
      d.handle = 25'(random.word());
      return 1'b1;
    endfunction

  endclass

endpackage
