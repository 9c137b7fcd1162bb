# Top-level model

from .lane import CPR_GAIN_I_RESET
from .lane import CPR_GAIN_P_RESET
from .lane import LMS_STEP_RESET

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1
IDENTIFICATION = 0x73637278
PROPORTIONAL_SHIFT_RESET = 4
INTEGRAL_SHIFT_RESET = 12
LOOP_ENABLE_RESET = 1
INIT_CYCLES = 128
BANDS = 4
QUEUE_DEPTH = 2
LOOP_STAGES = 7
UPDATE_STAGE = 5
CONFIG_ADDRESS = 0x008

# A request reaches the loop's access slot 4 cycles after the clk synchronizer takes it: 2 in the synchronizer,
# 1 for the clk side of the slave and 1 for the register sequencer
ACCESS_SLOT_CYCLES = 4


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def count_shift(count):
    # ceil(log2(count)), and 0 for a count of 0 or 1
    return (count - 1).bit_length() if count > 1 else 0


def loop_update(state, frequency, proportional_shift, integral_shift, count):
    shift = count_shift(count)
    increment = state & MASK24
    integrator = signed(state >> 24, 40)
    error = signed(frequency, 16)

    # scale by the gain and the remote's count, rounding half up
    proportional = round_shift(error << 4, proportional_shift + shift)
    integral = round_shift(error << 20, integral_shift + 2 * shift)

    next_increment = (increment + proportional + round_shift(integrator, 16)) & MASK24
    next_integrator = min(max(integrator + integral, -(1 << 39)), (1 << 39) - 1)
    return ((next_integrator & MASK40) << 24) | next_increment


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def power_update(word, power):
    total = min((word & MASK32) + power, MASK32)
    count = min((word >> 32) + 1, MASK32)
    return (count << 32) | total


class ScrxTop:
    """Cycle-exact at the clk-domain pins; APB at transaction level."""

    def __init__(self, lanes=2, band_class=None):
        if band_class is None:
            from .band import ScrxBand as band_class
        self.bands = [band_class(lanes=lanes) for _ in range(BANDS)]

        # reset synchronizer and the bands' reset copy
        self.reset_stage1 = 0
        self.reset_stage2 = 0
        self.band_rst_n = 0

        # spine
        self.sample_valid = [0] * BANDS
        self.sample_data = [0] * BANDS
        self.symbol = [(0, 0, 0)] * BANDS
        self.launch = [(0, 0, 0)] * BANDS

        # initialization and registers
        self.init_busy = 1
        self.init_address = 0
        self.init_done = 0
        self.init_done_delayed = 0
        self.cfg_valid = 0
        self.cfg = (LMS_STEP_RESET, CPR_GAIN_P_RESET, CPR_GAIN_I_RESET)
        self.proportional_shift = PROPORTIONAL_SHIFT_RESET
        self.integral_shift = INTEGRAL_SHIFT_RESET
        self.loop_enable = LOOP_ENABLE_RESET
        self.remotes = list(range(64))

        # loop pipeline; slot k holds the item in stage k + 1
        self.queues = [[] for _ in range(BANDS)]
        self.stages = [None] * LOOP_STAGES
        self.frq_valid = 0
        self.frq_mask = 0
        self.frq_increment = 0
        self.broadcasts = []

        # SRAM contents
        self.state_memory = [0] * 128
        self.power_memory = [0] * 128
        self.cycle = 0

        # register writes on their way through the clock crossing, oldest first
        self.requests = []

        # report-to-table latency of every update, and reports lost to a full queue
        self.loop_latencies = []
        self.dropped_reports = 0

    # pins

    def outputs(self):
        result = {"scan_out": 0}
        for band in range(BANDS):
            valid, data, index = self.launch[band]
            result["sym{}_valid".format(band)] = valid
            result["sym{}_data".format(band)] = data
            result["sym{}_index".format(band)] = index
        return result

    def step(self, inputs):
        clk_rst_n = self.reset_stage2
        band_outputs = [band.outputs() for band in self.bands]
        report_waiting = any(self.queues)

        # band inputs come from the top's registers
        for number, band in enumerate(self.bands):
            band.step({
                "rst_n": self.band_rst_n,
                "smp_valid": self.sample_valid[number],
                "smp_data": self.sample_data[number],
                "frq_valid": self.frq_valid,
                "frq_mask": (self.frq_mask >> (16 * number)) & 0xFFFF,
                "frq_increment": self.frq_increment,
                "cfg_valid": self.cfg_valid,
                "cfg_lms_step": self.cfg[0],
                "cfg_cpr_gain_p": self.cfg[1],
                "cfg_cpr_gain_i": self.cfg[2],
                "scan_en": inputs.get("scan_en", 0),
                "scan_in": (inputs.get("scan_in", 0) >> (8 * number)) & 0xFF,
            })

        self._step_spine(inputs, band_outputs, clk_rst_n)
        self._step_loop(band_outputs, clk_rst_n)
        self._step_init(clk_rst_n)
        self._step_requests(report_waiting, clk_rst_n)

        self.band_rst_n = clk_rst_n
        self.reset_stage2 = self.reset_stage1
        self.reset_stage1 = inputs["rst_n"]
        self.cycle += 1

    def _step_spine(self, inputs, band_outputs, clk_rst_n):
        self.launch = list(self.symbol)
        self.symbol = [(out["sym_valid"], out["sym_data"], out["sym_index"]) for out in band_outputs]
        self.sample_data = [inputs["smp{}_data".format(band)] for band in range(BANDS)]
        self.sample_valid = [inputs["smp{}_valid".format(band)] for band in range(BANDS)]
        if not clk_rst_n:
            self.sample_valid = [0] * BANDS
            self.symbol = [(0, data, index) for _, data, index in self.symbol]
            self.launch = [(0, data, index) for _, data, index in self.launch]

    def _step_init(self, clk_rst_n):
        init_write = self.init_busy and clk_rst_n
        if init_write:
            self.state_memory[self.init_address] = 0
            self.power_memory[self.init_address] = 0
        rising = self.init_done and not self.init_done_delayed
        if not clk_rst_n:
            self.init_busy = 1
            self.init_address = 0
            self.init_done = 0
            self.init_done_delayed = 0
            self.cfg_valid = 0
            self.cfg = (LMS_STEP_RESET, CPR_GAIN_P_RESET, CPR_GAIN_I_RESET)
            self.proportional_shift = PROPORTIONAL_SHIFT_RESET
            self.integral_shift = INTEGRAL_SHIFT_RESET
            self.loop_enable = LOOP_ENABLE_RESET
            self.remotes = list(range(64))
            return
        self.init_done_delayed = self.init_done
        self.cfg_valid = 1 if rising else 0
        if self.init_busy:
            last = self.init_address == INIT_CYCLES - 1
            self.init_busy = 0 if last else 1
            self.init_done = 1 if last else 0
            self.init_address = (self.init_address + 1) & 127

    def _step_requests(self, report_waiting, clk_rst_n):
        # The access takes its slot in the first cycle from ACCESS_SLOT_CYCLES on in which no report waits, and the
        # register and cfg_valid change at the end of that cycle.
        if not clk_rst_n:
            self.requests = []
            return
        if self.requests and self.cycle - self.requests[0][2] >= ACCESS_SLOT_CYCLES and not report_waiting:
            address, data, _ = self.requests.pop(0)
            self.write(address, data)

    def _step_loop(self, band_outputs, clk_rst_n):
        stages = self.stages

        # Stage 5 updates the loop and the error power. The pipeline forwards every result to the items behind,
        # so applying the results to the memories in item order is exact.
        frq_valid = 0
        item = stages[UPDATE_STAGE - 1]
        if item is not None:
            remote = item["remote"]
            if item["update"]:
                result = loop_update(self.state_memory[remote], item["frequency"], item["proportional_shift"],
                                     item["integral_shift"], item["count"])
                self.state_memory[remote] = result
                frq_valid = 1
                self.loop_latencies.append(self.cycle + 3 - item["port_cycle"])
                self.frq_mask = item["match"]
                self.frq_increment = result & MASK24
            self.power_memory[item["entry"]] = power_update(self.power_memory[item["entry"]], item["power"])

        # stage 1: the map compare and the gains
        item = stages[0]
        if item is not None:
            match = 0
            for entry in range(64):
                if self.remotes[entry] == item["remote"]:
                    match |= 1 << entry
            item["match"] = match
            item["count"] = bin(match).count("1")
            item["update"] = self.loop_enable
            item["proportional_shift"] = self.proportional_shift
            item["integral_shift"] = self.integral_shift

        # take one report a cycle in band order
        taken = None
        for band in range(BANDS):
            if self.queues[band]:
                index, frequency, power, port_cycle = self.queues[band].pop(0)
                entry = 16 * band + index
                taken = {"remote": self.remotes[entry], "entry": entry, "frequency": frequency, "power": power,
                         "port_cycle": port_cycle}
                break

        # capture reports once initialization is done
        for band, out in enumerate(band_outputs):
            if self.init_done and out["rpt_valid"] and len(self.queues[band]) < QUEUE_DEPTH:
                self.queues[band].append((out["rpt_index"], out["rpt_frequency"], out["rpt_power"], self.cycle))
            elif self.init_done and out["rpt_valid"]:
                self.dropped_reports += 1

        # increments written over APB go out one a cycle
        if not frq_valid and self.broadcasts:
            self.frq_mask, self.frq_increment = self.broadcasts.pop(0)
            frq_valid = 1

        if not clk_rst_n:
            self.queues = [[] for _ in range(BANDS)]
            self.broadcasts = []
            self.stages = [None] * LOOP_STAGES
            frq_valid = 0
        else:
            self.stages = [taken] + stages[:-1]
        self.frq_valid = frq_valid

    # a CONFIG write in clk cycles

    def request(self, address, data):
        """A CONFIG write whose request the clk synchronizer takes at the edge that ends this cycle."""
        if address != CONFIG_ADDRESS:
            raise ValueError("only CONFIG writes are modelled through the clock crossing")
        self.requests.append((address, data, self.cycle))

    # APB at transaction level, between two clk edges

    def ready(self):
        return bool(self.init_done and self.reset_stage2)

    def write(self, address, data):
        """Returns True when the access ends with apb_pslverr."""
        if not self.ready() or address & 3:
            return True
        window = address >> 8
        if window == 0 and address == 0x008:
            self.cfg = (data & 15, (data >> 4) & 15, (data >> 8) & 15)
            self.cfg_valid = 1
            return False
        if window == 0 and address == 0x00C:
            self.proportional_shift = data & 15
            self.integral_shift = (data >> 4) & 15
            self.loop_enable = (data >> 8) & 1
            return False
        if window == 1:
            self.remotes[(address >> 2) & 63] = data & 127
            return False
        if address >> 10 == 1 and not address & 4:
            remote = (address >> 3) & 127
            self.state_memory[remote] = data & MASK24
            if self.frq_valid:
                self.broadcasts.append((self.mask(remote), data & MASK24))
            else:
                self.frq_valid = 1
                self.frq_mask = self.mask(remote)
                self.frq_increment = data & MASK24
            return False
        if address >> 9 == 4 and not address & 4:
            self.power_memory[(address >> 3) & 63] = 0
            return False
        return True

    def read(self, address):
        """Returns (prdata, pslverr)."""
        if not self.ready() or address & 3:
            return 0, True
        window = address >> 8
        if window == 0 and address < 0x010:
            word = address >> 2
            if word == 0:
                return IDENTIFICATION, False
            if word == 1:
                return 3, False
            if word == 2:
                return self.cfg[0] | (self.cfg[1] << 4) | (self.cfg[2] << 8), False
            return self.proportional_shift | (self.integral_shift << 4) | (self.loop_enable << 8), False
        if window == 1:
            return self.remotes[(address >> 2) & 63], False
        if address >> 10 == 1:
            state = self.state_memory[(address >> 3) & 127]
            if address & 4:
                return (state >> 32) & MASK32, False
            return signed(state, 24) & MASK32, False
        if address >> 9 == 4:
            word = self.power_memory[(address >> 3) & 63]
            return (word >> 32 if address & 4 else word & MASK32), False
        return 0, True

    # views for the testbench

    def mask(self, remote):
        result = 0
        for entry in range(64):
            if self.remotes[entry] == remote:
                result |= 1 << entry
        return result

    def increment(self, remote):
        return signed(self.state_memory[remote], 24)

    def integrator(self, remote):
        return signed(self.state_memory[remote] >> 24, 40)

    def power(self, entry):
        word = self.power_memory[entry]
        return word & MASK32, word >> 32
