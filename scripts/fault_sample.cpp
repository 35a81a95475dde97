#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;

enum Operation { AND = -1, OR = -2, NOT = -3, ZERO = -4, ONE = -5 };
enum FaultKind { NET = 0, SLOT = 1, FREEZE = 2 };

struct Gate {
  int output;
  bool invert;
  std::vector<int> nets;
  std::vector<int> slots;
  std::vector<int> program;
};

struct Flop {
  Gate next;
  int gate;
};

struct ClockGate {
  int enable_net;
  int enable_slot;
  int test_net;
  int test_slot;
};

struct Observation {
  int cycle;
  int kind;
  int opcode;
};

struct Fault {
  int kind;
  int polarity;
  std::vector<int> sites;
};

struct Model {
  int nets = 0;
  int slots = 0;
  std::vector<std::pair<int, int>> constants;
  std::vector<Gate> gates;
  std::vector<Flop> flops;
  std::vector<ClockGate> clock_gates;
  std::vector<int> inputs;
  std::vector<int> data;
  std::vector<int> parity;
  std::vector<int> errors;
  std::vector<std::string> stimulus;
  std::vector<Observation> observations;
};

struct Outcome {
  int corrupted = 0;
  int flagged = 0;
  int first_flagged = -1;
  int escaped_kinds = 0;
  int false_alarms = 0;
  uint32_t escaped_opcodes = 0;
  int first_escape = -1;
  std::string escape_data = "-";
  std::string escape_parity = "-";
};

static void fail(const std::string &message) {
  std::cerr << "fault engine: " << message << "\n";
  std::exit(2);
}

// MODEL FILE
static void read_gate(std::istream &in, Gate &gate) {
  int inputs = 0;
  int length = 0;
  int invert = 0;
  in >> gate.output >> invert >> inputs;
  gate.invert = invert != 0;
  gate.nets.resize(inputs);
  gate.slots.resize(inputs);
  for (int i = 0; i < inputs; i++) in >> gate.nets[i] >> gate.slots[i];
  in >> length;
  gate.program.resize(length);
  for (int i = 0; i < length; i++) in >> gate.program[i];
}

static Model read_model(const char *path) {
  std::ifstream in(path);
  if (!in) fail(std::string("cannot read ") + path);
  Model model;
  std::string word;
  int count = 0;
  while (in >> word) {
    if (word == "nets") {
      in >> model.nets >> model.slots;
    } else if (word == "constants") {
      in >> count;
      model.constants.resize(count);
      for (auto &constant : model.constants) in >> constant.first >> constant.second;
    } else if (word == "gates") {
      in >> count;
      model.gates.resize(count);
      for (auto &gate : model.gates) read_gate(in, gate);
    } else if (word == "flops") {
      in >> count;
      model.flops.resize(count);
      for (auto &flop : model.flops) {
        read_gate(in, flop.next);
        in >> flop.gate;
      }
    } else if (word == "clock_gates") {
      in >> count;
      model.clock_gates.resize(count);
      for (auto &gate : model.clock_gates) in >> gate.enable_net >> gate.enable_slot >> gate.test_net >> gate.test_slot;
    } else if (word == "inputs" || word == "data" || word == "parity" || word == "errors") {
      std::vector<int> &list = word == "inputs" ? model.inputs
                             : word == "data"   ? model.data
                             : word == "parity" ? model.parity
                                                : model.errors;
      in >> count;
      list.resize(count);
      for (auto &net : list) in >> net;
    } else if (word == "stimulus") {
      in >> count;
      model.stimulus.resize(count);
      for (auto &line : model.stimulus) in >> line;
    } else if (word == "observations") {
      in >> count;
      model.observations.resize(count);
      for (auto &observation : model.observations) in >> observation.cycle >> observation.kind >> observation.opcode;
    } else {
      fail("unknown section " + word);
    }
    if (!in) fail("model ends early in section " + word);
  }
  for (const auto &line : model.stimulus)
    if (line.size() != model.inputs.size()) fail("stimulus width differs from the input list");
  if (model.data.size() != 8 * model.parity.size()) fail("parity does not cover the data bytes");
  return model;
}

static std::vector<Fault> read_faults(const char *path) {
  std::ifstream in(path);
  if (!in) fail(std::string("cannot read ") + path);
  int count = 0;
  in >> count;
  std::vector<Fault> faults(count);
  for (auto &fault : faults) {
    int sites = 0;
    in >> fault.kind >> fault.polarity >> sites;
    fault.sites.resize(sites);
    for (auto &site : fault.sites) in >> site;
  }
  if (!in) fail("fault list ends early");
  return faults;
}

// SIMULATION
class Machine {
 public:
  explicit Machine(const Model &model)
      : model_(model),
        value_(model.nets, 0),
        net_and_(model.nets, ~Word(0)),
        net_or_(model.nets, 0),
        slot_and_(model.slots, ~Word(0)),
        slot_or_(model.slots, 0),
        state_(model.flops.size(), 0),
        frozen_(model.flops.size(), 0),
        enable_(model.clock_gates.size(), 0),
        stack_(64, 0) {}

  void inject(const Fault &fault, int lane) {
    Word bit = Word(1) << lane;
    if (fault.kind == FREEZE) {
      for (int flop : fault.sites) frozen_[flop] |= bit;
      return;
    }
    std::vector<Word> &clear = fault.kind == NET ? net_and_ : slot_and_;
    std::vector<Word> &set = fault.kind == NET ? net_or_ : slot_or_;
    for (int site : fault.sites) {
      clear[site] &= ~bit;
      if (fault.polarity) set[site] |= bit;
    }
  }

  // Runs the whole stimulus. With outputs set, lane 0's results are kept for the caller.
  // An operation's check flags come one cycle after its result, so both pointers walk the same list.
  void run(std::vector<Outcome> &outcomes, std::vector<std::string> *outputs) {
    std::fill(state_.begin(), state_.end(), 0);
    size_t operations = model_.observations.size();
    size_t result = 0;
    size_t check = 0;
    std::vector<Word> corrupted(operations, 0);
    std::vector<Word> flagged(operations, 0);
    results_.assign(operations * (model_.data.size() + model_.parity.size()), 0);
    if (outputs) outputs->assign(operations, "");
    for (size_t cycle = 0; cycle < model_.stimulus.size(); cycle++) {
      settle(model_.stimulus[cycle]);
      for (; result < operations && model_.observations[result].cycle == (int)cycle; result++)
        observe_result(result, corrupted, flagged, outputs);
      for (; check < operations && model_.observations[check].cycle + 1 == (int)cycle; check++)
        observe_check(check, flagged, outputs);
      clock();
    }
    if (check != operations) fail("the stimulus ends before the last check");
    for (size_t op = 0; op < operations; op++) {
      for (int lane = 1; lane < 64; lane++) {
        Word bit = Word(1) << lane;
        Outcome &outcome = outcomes[lane];
        bool caught = (flagged[op] & bit) != 0;
        if (!(corrupted[op] & bit)) {
          if (caught) outcome.false_alarms++;
          continue;
        }
        outcome.corrupted++;
        if (caught) outcome.flagged++;
        if (outcome.first_flagged < 0) outcome.first_flagged = caught ? 1 : 0;
        if (caught) continue;
        outcome.escaped_kinds |= 1 << model_.observations[op].kind;
        outcome.escaped_opcodes |= uint32_t(1) << model_.observations[op].opcode;
        if (outcome.first_escape < 0) {
          outcome.first_escape = (int)op;
          outcome.escape_data = hex(op, 0, model_.data.size(), lane);
          outcome.escape_parity = hex(op, model_.data.size(), model_.parity.size(), lane);
        }
      }
    }
  }

 private:
  Word read(int net, int slot) const { return (value_[net] & slot_and_[slot]) | slot_or_[slot]; }

  void write(int net, Word value) { value_[net] = (value & net_and_[net]) | net_or_[net]; }

  Word evaluate(const Gate &gate) {
    int top = 0;
    for (int step : gate.program) {
      switch (step) {
        case AND: top--; stack_[top - 1] &= stack_[top]; break;
        case OR: top--; stack_[top - 1] |= stack_[top]; break;
        case NOT: stack_[top - 1] = ~stack_[top - 1]; break;
        case ZERO: stack_[top++] = 0; break;
        case ONE: stack_[top++] = ~Word(0); break;
        default: stack_[top++] = read(gate.nets[step], gate.slots[step]); break;
      }
    }
    return stack_[0];
  }

  void settle(const std::string &inputs) {
    for (size_t i = 0; i < model_.inputs.size(); i++) write(model_.inputs[i], inputs[i] == '1' ? ~Word(0) : 0);
    for (const auto &constant : model_.constants) write(constant.first, constant.second ? ~Word(0) : 0);
    for (size_t i = 0; i < model_.flops.size(); i++) {
      const Gate &next = model_.flops[i].next;
      write(next.output, next.invert ? ~state_[i] : state_[i]);
    }
    for (const auto &gate : model_.gates) write(gate.output, evaluate(gate));
  }

  // The clock gate's latch holds ENA or SE from the low phase, so a gated flop takes its edge
  // only where that was 1 in the cycle before the edge.
  void clock() {
    for (size_t i = 0; i < model_.clock_gates.size(); i++) {
      const ClockGate &gate = model_.clock_gates[i];
      enable_[i] = read(gate.enable_net, gate.enable_slot) | read(gate.test_net, gate.test_slot);
    }
    std::vector<Word> next(state_.size());
    for (size_t i = 0; i < model_.flops.size(); i++) next[i] = evaluate(model_.flops[i].next);
    for (size_t i = 0; i < model_.flops.size(); i++) {
      Word take = ~frozen_[i];
      if (model_.flops[i].gate >= 0) take &= enable_[model_.flops[i].gate];
      state_[i] = (next[i] & take) | (state_[i] & ~take);
    }
  }

  static Word spread(Word value) { return (value & 1) ? ~Word(0) : 0; }

  // The result bits of one lane, most significant digit first.
  std::string hex(size_t op, size_t first, size_t count, int lane) const {
    static const char digits[] = "0123456789abcdef";
    size_t stride = model_.data.size() + model_.parity.size();
    std::string text((count + 3) / 4, '0');
    for (size_t bit = 0; bit < count; bit++) {
      if (results_[op * stride + first + bit] >> lane & 1) {
        char &digit = text[text.size() - 1 - bit / 4];
        digit = digits[(digit >= 'a' ? digit - 'a' + 10 : digit - '0') | (1 << (bit % 4))];
      }
    }
    return text;
  }

  std::string bits(const std::vector<int> &nets) const {
    std::string text;
    for (auto net = nets.rbegin(); net != nets.rend(); ++net) text += (value_[*net] & 1) ? '1' : '0';
    return text;
  }

  void observe_result(size_t index, std::vector<Word> &corrupted, std::vector<Word> &flagged,
                      std::vector<std::string> *outputs) {
    Word differ = 0;
    Word mismatch = 0;
    for (size_t byte = 0; byte < model_.parity.size(); byte++) {
      Word parity = value_[model_.parity[byte]];
      differ |= parity ^ spread(parity);
      for (int bit = 0; bit < 8; bit++) {
        Word data = value_[model_.data[8 * byte + bit]];
        differ |= data ^ spread(data);
        parity ^= data;
      }
      mismatch |= parity;
    }
    corrupted[index] = differ;
    flagged[index] |= mismatch;
    size_t stride = model_.data.size() + model_.parity.size();
    for (size_t bit = 0; bit < model_.data.size(); bit++) results_[index * stride + bit] = value_[model_.data[bit]];
    for (size_t bit = 0; bit < model_.parity.size(); bit++)
      results_[index * stride + model_.data.size() + bit] = value_[model_.parity[bit]];
    if (outputs) (*outputs)[index] = bits(model_.data) + ' ' + bits(model_.parity);
  }

  void observe_check(size_t index, std::vector<Word> &flagged, std::vector<std::string> *outputs) {
    Word error = 0;
    for (int net : model_.errors) error |= value_[net];
    flagged[index] |= error;
    if (outputs) (*outputs)[index] += ' ' + bits(model_.errors);
  }

  const Model &model_;
  std::vector<Word> value_;
  std::vector<Word> net_and_;
  std::vector<Word> net_or_;
  std::vector<Word> slot_and_;
  std::vector<Word> slot_or_;
  std::vector<Word> state_;
  std::vector<Word> frozen_;
  std::vector<Word> enable_;
  std::vector<Word> stack_;
  std::vector<Word> results_;
};

int main(int argc, char **argv) {
  if (argc != 5) fail("usage: MODEL FAULTS OUTCOMES THREADS");
  Model model = read_model(argv[1]);
  std::vector<Fault> faults = read_faults(argv[2]);
  int threads = std::atoi(argv[4]);
  if (threads < 1) threads = 1;

  std::vector<std::string> outputs;
  {
    Machine machine(model);
    std::vector<Outcome> unused(64);
    machine.run(unused, &outputs);
  }

  // Lane 0 of every word is the fault-free tile, and each of the other 63 lanes carries one fault.
  const int per_pass = 63;
  int passes = (int)((faults.size() + per_pass - 1) / per_pass);
  std::vector<Outcome> results(faults.size());
  std::vector<std::thread> workers;
  for (int worker = 0; worker < threads; worker++) {
    workers.emplace_back([&, worker]() {
      for (int pass = worker; pass < passes; pass += threads) {
        Machine machine(model);
        size_t first = (size_t)pass * per_pass;
        size_t last = std::min(faults.size(), first + per_pass);
        for (size_t i = first; i < last; i++) machine.inject(faults[i], (int)(i - first) + 1);
        std::vector<Outcome> outcomes(64);
        machine.run(outcomes, nullptr);
        for (size_t i = first; i < last; i++) results[i] = outcomes[i - first + 1];
      }
    });
  }
  for (auto &worker : workers) worker.join();

  std::ofstream out(argv[3]);
  out << "good " << outputs.size() << "\n";
  for (const auto &line : outputs) out << line << "\n";
  out << "faults " << results.size() << "\n";
  for (const auto &result : results)
    out << result.corrupted << ' ' << result.flagged << ' ' << result.first_flagged << ' ' << result.escaped_kinds << ' '
        << result.false_alarms << ' ' << result.escaped_opcodes << ' ' << result.first_escape << ' ' << result.escape_data
        << ' ' << result.escape_parity << "\n";
  return out ? 0 : 2;
}
