// Swap residency table check

`timescale 1ns/1ps

module residency_check_tb;
  import masbaton_pkg::*;

  localparam int SEQUENCERS = 3;
  localparam int AREAS      = 2 * SEQUENCERS;
  localparam int CASES      = 13;

  // Expected outcome of a check, or the rules' own prediction
  localparam int REFUSED = 0;
  localparam int LEGAL   = 1;
  localparam int RULES   = -1;

  // Areas of the directed cases, numbered {tile, area}
  localparam int AREA_A = 0;
  localparam int AREA_B = 2;
  localparam int AREA_B_OTHER = 3;
  localparam int AREA_C = 4;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          check = 1'b0;
  logic [1:0]    tile = '0;
  swap_request_t request = '0;
  logic          legal;

  always #3.571 clk = ~clk;

  // Connect by name, because the release 1.1 table has no scan_en port
  swap_residency #(
    .SEQUENCERS (SEQUENCERS)
  ) dut (.*);

  // Keep the slot that each area holds as the reference. A slot is resident while an area holds it.
  bit held_valid [AREAS];
  int held_slot [AREAS];

  function automatic void clear_reference();
    for (int a = 0; a < AREAS; a++) begin
      held_valid[a] = 1'b0;
      held_slot[a] = 0;
    end
  endfunction

  function automatic int holder(int slot);
    for (int a = 0; a < AREAS; a++) if (held_valid[a] && held_slot[a] == slot) return a;
    return -1;
  endfunction

  // Judge and apply a request by the rules of the Masbaton-SEQ interface specification, Context swaps.
  // A slot of -1 is not requested.
  function automatic bit rule_legal(int area, int out_slot, int in_slot);
    bit out_allowed = out_slot < 0 || holder(out_slot) < 0 || holder(out_slot) == area;
    bit in_allowed = in_slot < 0 || holder(in_slot) < 0 || in_slot == out_slot;
    return out_allowed && in_allowed;
  endfunction

  function automatic void rule_apply(int area, int out_slot, int in_slot);
    if (out_slot >= 0 && held_valid[area] && held_slot[area] == out_slot) held_valid[area] = 1'b0;
    if (in_slot >= 0) begin
      held_valid[area] = 1'b1;
      held_slot[area] = in_slot;
    end
  endfunction

  // Build a request. The slot field of an unrequested side carries noise.
  function automatic swap_request_t make_request(int area, int out_slot, int in_slot);
    swap_request_t value;
    value.area = area[0];
    value.out_valid = out_slot >= 0;
    value.out_slot = out_slot >= 0 ? 6'(out_slot) : 6'($urandom);
    value.in_valid = in_slot >= 0;
    value.in_slot = in_slot >= 0 ? 6'(in_slot) : 6'($urandom);
    return value;
  endfunction

  function automatic string describe(int area, int out_slot, int in_slot);
    string text = $sformatf("tile %0d area %0d", area / 2, area % 2);
    if (out_slot >= 0) text = {text, $sformatf(" saves %0d", out_slot)};
    if (out_slot >= 0 && in_slot >= 0) text = {text, " and"};
    if (in_slot >= 0) text = {text, $sformatf(" loads %0d", in_slot)};
    return text;
  endfunction

  // Case bookkeeping
  string case_name;
  int    case_checks;
  int    case_refused;
  int    case_errors;
  int    cases_passed = 0;
  int    cases_failed = 0;
  int    total_checks = 0;
  int    total_refused = 0;

  task automatic expect_true(bit ok, string detail);
    if (!ok) begin
      case_errors++;
      if (case_errors <= 6) $error("residency_check: %s: %s", case_name, detail);
    end
  endtask

  task automatic open_case(string name);
    case_name = name;
    case_checks = 0;
    case_refused = 0;
    case_errors = 0;
    $display("residency_check: case %s", name);
    reset_table(2);
  endtask

  task automatic close_case(string summary);
    total_checks += case_checks;
    total_refused += case_refused;
    if (case_errors == 0) begin
      cases_passed++;
      $display("PASS %s: %0d checks, %0d refused%s", case_name, case_checks, case_refused, summary);
    end else begin
      cases_failed++;
      $display("FAIL %s: %0d mismatches in %0d checks, %0d refused%s", case_name, case_errors, case_checks,
               case_refused, summary);
    end
  endtask

  // Drive cycles with the check low and noise on the request, which the table must ignore
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check = 1'b0;
      tile = 2'($urandom);
      request = $urandom;
      @(posedge clk);
    end
  endtask

  // Assert the reset inside either clock phase, hold it, and release it at a falling edge
  task automatic reset_table(int hold_cycles);
    @(negedge clk);
    check = 1'b0;
    if ($urandom_range(0, 1)) @(posedge clk);
    #(0.5 * $urandom_range(1, 6));
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    @(negedge clk);
    check = 1'b0;
    rst_n = 1'b1;
    clear_reference();
  endtask

  // Present one request in a check cycle and compare legal with the rules, then with the
  // case's own expectation where it gives one
  task automatic swap(string what, int area, int out_slot, int in_slot, int expected = RULES, int gap = 1);
    swap_request_t value = make_request(area, out_slot, in_slot);
    bit predicted = rule_legal(area, out_slot, in_slot);
    logic observed;
    string text = describe(area, out_slot, in_slot);

    @(negedge clk);
    check = 1'b1;
    tile = 2'(area / 2);
    request = value;
    #1 observed = legal;
    @(posedge clk);

    if (expected != RULES && predicted != (expected == LEGAL))
      expect_true(1'b0, $sformatf("%s: the case expects %s where the rules say %s", what, text,
                                  predicted ? "legal" : "refused"));
    expect_true(observed === predicted, $sformatf("%s: %s was %s, expected %s", what, text,
                                                  observed === 1'b1 ? "legal" : observed === 1'b0 ? "refused" : "X",
                                                  predicted ? "legal" : "refused"));
    case_checks++;
    if (predicted) rule_apply(area, out_slot, in_slot);
    else case_refused++;
    if (gap > 0) idle(gap);
  endtask

  // Probe every slot without changing the table. Another area's save into a held slot is refused,
  // the holding area swaps it with itself, and a save into a free slot is allowed. The refused probe
  // goes first because the legal one would load a slot that the table had lost.
  task automatic verify_table(string when);
    for (int s = 0; s < SLOTS; s++) begin
      int area = holder(s);
      if (area >= 0) begin
        swap($sformatf("%s, foreign save of slot %0d", when, s), (area + 1) % AREAS, s, -1, REFUSED, 0);
        swap($sformatf("%s, own swap of slot %0d", when, s), area, s, s, LEGAL, 0);
      end else begin
        swap($sformatf("%s, save into free slot %0d", when, s), s % AREAS, s, -1, LEGAL, 0);
      end
    end
    idle(1);
  endtask

  // Fill the table from a few areas
  task automatic load_areas(int first_slot);
    for (int a = 0; a < AREAS; a++) swap("fill", a, -1, first_slot + 3 * a, LEGAL);
  endtask

  // Directed cases
  task automatic run_reset_empty();
    open_case("reset_empty");
    verify_table("after reset");
    for (int s = 0; s < SLOTS; s += 7) swap("load after reset", s % AREAS, -1, s, LEGAL);
    reset_table(1);
    verify_table("after a second reset");
    close_case("");
  endtask

  task automatic run_legal_swaps();
    open_case("legal_swaps");
    swap("first load", AREA_A, -1, 1, LEGAL);
    swap("load releases the held slot", AREA_A, -1, 2, LEGAL);
    swap("released slot is free", AREA_C, -1, 1, LEGAL);
    swap("save into the held slot", AREA_A, 2, -1, LEGAL);
    swap("saved slot is free", AREA_B, -1, 2, LEGAL);
    swap("load after the area emptied", AREA_A, -1, 3, LEGAL);
    swap("save into a free slot keeps the held one", AREA_A, 9, -1, LEGAL);
    swap("held slot stays resident", AREA_C, -1, 3, REFUSED);
    swap("copy target stays free", AREA_C, -1, 9, LEGAL);
    swap("own swap of the held slot", AREA_A, 3, 3, LEGAL);
    swap("save and load of one free slot", AREA_A, 4, 4, LEGAL);
    swap("the slot held before is released", AREA_B_OTHER, -1, 3, LEGAL);
    swap("save into the held slot, load a free one", AREA_A, 4, 5, LEGAL);
    swap("saved slot is free again", AREA_B, 4, 4, LEGAL);
    swap("save into a free slot, load a free one", AREA_A, 11, 12, LEGAL);
    verify_table("after the legal swaps");
    close_case("");
  endtask

  task automatic run_refusal_rules();
    open_case("refusal_rules");
    swap("A loads", AREA_A, -1, 20, LEGAL);
    swap("B loads", AREA_B, -1, 21, LEGAL);
    swap("B's other area loads", AREA_B_OTHER, -1, 22, LEGAL);
    swap("load of another area's slot", AREA_C, -1, 20, REFUSED);
    swap("save into another area's slot", AREA_C, 21, -1, REFUSED);
    swap("save into the same tile's other area's slot", AREA_B, 22, -1, REFUSED);
    swap("load of the same tile's other area's slot", AREA_B, -1, 22, REFUSED);
    swap("reload of the held slot without a save", AREA_B, -1, 21, REFUSED);
    swap("save into a free slot, reload of the held one", AREA_B, 30, 21, REFUSED);
    swap("save into the held slot, load of a foreign one", AREA_B, 21, 20, REFUSED);
    swap("save into a foreign slot, load of the held one", AREA_B, 20, 21, REFUSED);
    swap("save and load of a foreign slot", AREA_C, 20, 20, REFUSED);
    verify_table("after the refusals");
    close_case("");
  endtask

  // A refused request that saves the slot its area holds must leave both slots as they were
  task automatic run_refused_save();
    open_case("refused_save");
    swap("A loads Y", AREA_A, -1, 17, LEGAL);
    swap("B loads X", AREA_B, -1, 5, LEGAL);
    swap("B saves X and loads Y", AREA_B, 5, 17, REFUSED);
    swap("C loads X", AREA_C, -1, 5, REFUSED);
    swap("C loads Y", AREA_C, -1, 17, REFUSED);
    swap("C saves into X", AREA_C, 5, -1, REFUSED);
    swap("A swaps Y with itself", AREA_A, 17, 17, LEGAL);
    swap("B swaps X with itself", AREA_B, 5, 5, LEGAL);
    swap("B saves X and loads Y again", AREA_B, 5, 17, REFUSED);
    swap("B's other area loads X", AREA_B_OTHER, -1, 5, REFUSED);
    verify_table("after the refused saves");
    close_case("");
  endtask

  // A refused load must not release the slot that its area holds
  task automatic run_refused_release();
    open_case("refused_release");
    swap("A loads Y", AREA_A, -1, 40, LEGAL);
    swap("B loads X", AREA_B, -1, 41, LEGAL);
    swap("B loads Y", AREA_B, -1, 40, REFUSED);
    swap("C loads X", AREA_C, -1, 41, REFUSED);
    swap("B saves into a free slot and loads Y", AREA_B, 50, 40, REFUSED);
    swap("C loads X again", AREA_C, -1, 41, REFUSED);
    swap("B swaps X with itself", AREA_B, 41, 41, LEGAL);
    verify_table("after the refused releases");
    close_case("");
  endtask

  // A request refused for its save must not load its free incoming slot
  task automatic run_refused_load();
    open_case("refused_load");
    swap("A loads W", AREA_A, -1, 60, LEGAL);
    swap("B loads X", AREA_B, -1, 61, LEGAL);
    swap("B's other area loads V", AREA_B_OTHER, -1, 62, LEGAL);
    swap("B saves W and loads Z", AREA_B, 60, 63, REFUSED);
    swap("B saves V and loads U", AREA_B, 62, 0, REFUSED);
    swap("C loads Z", AREA_C, -1, 63, LEGAL);
    swap("C loads U", AREA_C, -1, 0, LEGAL);
    swap("C loads X", AREA_C, -1, 61, REFUSED);
    swap("B swaps X with itself", AREA_B, 61, 61, LEGAL);
    verify_table("after the refused loads");
    close_case("");
  endtask

  // Walk every slot through the areas
  task automatic run_all_slots();
    open_case("all_slots");
    for (int s = 0; s < SLOTS; s++) begin
      swap("walk load", s % AREAS, -1, s, LEGAL, 0);
      swap("walk foreign load", (s + 1) % AREAS, -1, s, REFUSED, 0);
      swap("walk foreign save", (s + 2) % AREAS, s, -1, REFUSED, 0);
    end
    idle(1);
    verify_table("after the walk");
    close_case("");
  endtask

  task automatic run_idle_noise();
    open_case("idle_noise");
    load_areas(7);
    idle(300);
    verify_table("after 300 cycles without a check");
    close_case("");
  endtask

  // In test mode the gate is open in every cycle, and only the check may change the table
  task automatic run_scan_mode();
    open_case("scan_mode");
    load_areas(24);
    @(negedge clk);
    scan_en = 1'b1;
    idle(200);
    swap("refused in test mode", AREA_C, 24, 33, REFUSED);
    swap("legal in test mode", AREA_C, -1, 50, LEGAL);
    @(negedge clk);
    scan_en = 1'b0;
    verify_table("after test mode");
    close_case("");
  endtask

  task automatic run_reset_in_check();
    open_case("reset_in_check");
    load_areas(2);
    @(negedge clk);
    check = 1'b1;
    tile = 2'(AREA_C / 2);
    request = make_request(AREA_C, 2 + 3 * AREA_C, 40);
    #1.5 rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    check = 1'b0;
    rst_n = 1'b1;
    clear_reference();
    verify_table("after a reset in a check cycle");
    load_areas(1);
    @(posedge clk);
    #1 rst_n = 1'b0;
    @(negedge clk);
    check = 1'b1;
    tile = 2'(AREA_A / 2);
    request = make_request(AREA_A, -1, 1 + 3 * AREA_B);
    @(negedge clk);
    check = 1'b0;
    rst_n = 1'b1;
    clear_reference();
    verify_table("after a check during reset");
    close_case("");
  endtask

  // Random requests, biased to the held slots and a few hot ones so that many are refused
  int refused_own_saves;
  int refused_releases;
  int refused_free_loads;
  int mid_resets;

  function automatic int random_slot(int area, int hot);
    int others[$];
    int roll = $urandom_range(0, 99);
    for (int a = 0; a < AREAS; a++) if (a != area && held_valid[a]) others.push_back(held_slot[a]);
    if (roll < 25 && held_valid[area]) return held_slot[area];
    if (roll < 55 && others.size() > 0) return others[$urandom_range(0, others.size() - 1)];
    if (roll < 90) return $urandom_range(0, hot - 1);
    return $urandom_range(0, SLOTS - 1);
  endfunction

  task automatic random_swap(int hot, int gap);
    int area = $urandom_range(0, AREAS - 1);
    int kind = $urandom_range(0, 3);
    int out_slot = kind != 1 ? random_slot(area, hot) : -1;
    int in_slot = kind == 0 ? -1 : (out_slot >= 0 && $urandom_range(0, 9) == 0) ? out_slot : random_slot(area, hot);

    if (!rule_legal(area, out_slot, in_slot)) begin
      if (out_slot >= 0 && holder(out_slot) == area) refused_own_saves++;
      if (in_slot >= 0 && held_valid[area]) refused_releases++;
      if (in_slot >= 0 && holder(in_slot) < 0) refused_free_loads++;
    end
    swap("random", area, out_slot, in_slot, RULES, gap);
  endtask

  task automatic run_random(string name, int cycles, int hot, int idle_percent);
    int next_reset;
    open_case(name);
    refused_own_saves = 0;
    refused_releases = 0;
    refused_free_loads = 0;
    mid_resets = 0;
    next_reset = $urandom_range(150, 500);
    for (int step = 0; step < cycles; step++) begin
      if (step == next_reset) begin
        verify_table($sformatf("before reset %0d", mid_resets + 1));
        if ($urandom_range(0, 1)) begin
          @(negedge clk);
          check = 1'b1;
          tile = 2'($urandom_range(0, SEQUENCERS - 1));
          request = $urandom;
          #(0.5 * $urandom_range(1, 6)) rst_n = 1'b0;
          repeat ($urandom_range(1, 3)) @(posedge clk);
          @(negedge clk);
          check = 1'b0;
          rst_n = 1'b1;
          clear_reference();
        end else begin
          reset_table($urandom_range(1, 3));
        end
        mid_resets++;
        next_reset = step + $urandom_range(150, 500);
      end else if ($urandom_range(0, 99) < idle_percent) begin
        idle(1);
      end else begin
        random_swap(hot, idle_percent > 0 && $urandom_range(0, 3) == 0);
      end
    end
    idle(1);
    verify_table("at the end");
    expect_true(refused_own_saves >= 20, $sformatf("only %0d refused saves of a held slot", refused_own_saves));
    expect_true(refused_releases >= 20, $sformatf("only %0d refused loads from a holding area", refused_releases));
    expect_true(refused_free_loads >= 20, $sformatf("only %0d refused loads of a free slot", refused_free_loads));
    expect_true(mid_resets >= 3, $sformatf("only %0d resets", mid_resets));
    close_case($sformatf(", %0d resets; refused saves of a held slot %0d, loads from a holding area %0d, loads of a free slot %0d",
                         mid_resets, refused_own_saves, refused_releases, refused_free_loads));
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("residency_check: seed %0d", seed);
    clear_reference();

    run_reset_empty();
    run_legal_swaps();
    run_refusal_rules();
    run_refused_save();
    run_refused_release();
    run_refused_load();
    run_all_slots();
    run_idle_noise();
    run_scan_mode();
    run_reset_in_check();
    run_random("random_hot_slots", 3000, 8, 30);
    run_random("random_all_slots", 2000, SLOTS, 30);
    run_random("random_back_to_back", 1500, 4, 0);

    $display("residency_check: %0d passed, %0d failed, %0d checks, %0d refused", cases_passed, cases_failed,
             total_checks, total_refused);
    if (cases_failed == 0 && cases_passed == CASES) $display("residency_check: PASS, %0d cases", cases_passed);
    else $display("residency_check: FAIL, %0d of %0d cases failed", cases_failed, CASES);
    $finish;
  end

endmodule
