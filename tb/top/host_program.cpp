// Top-level host program

#include <svdpi.h>

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <filesystem>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"

#include "yav1/host.h"
#include "yav1/model.h"
#include "yav1/stream.h"

using namespace yav1;

namespace {

// knobs the testbench applies to its clocks and models
enum Knob {
    KNOB_NONE = 0,
    KNOB_USB_STOP = 1,      // stop the bridge clock for value ns, the chip loses its buffers
    KNOB_SDRAM_PAUSE = 2,   // hold the sdram clock low for value ns
    KNOB_TXE_GAPS = 3,      // percent of cycles the chip refuses device words
    KNOB_RXF_GAPS = 4,      // percent of cycles the chip has no host words
    KNOB_USB_DRIFT = 5,     // bridge clock drift in ppm
    KNOB_CORE_DRIFT = 6,    // core clock drift in ppm
    KNOB_HOST_READ = 7,     // percent of cycles the host takes a word from the chip
};

constexpr uint32_t REG_ID = 0x0000;
constexpr uint32_t REG_STATUS = 0x0001;
constexpr uint32_t REG_CONTROL = 0x0002;
constexpr uint32_t REG_ERROR = 0x0003;
constexpr uint32_t ID_VALUE = 0x59415631;
constexpr uint32_t CONTROL_CORE_RESET = 1u << 0;
constexpr uint32_t CONTROL_CHANNEL_A_RESET = 1u << 1;
constexpr uint32_t CONTROL_CHANNEL_B_RESET = 1u << 2;
constexpr uint32_t REG_SLOT_VALID = 0x0004;
constexpr uint32_t REG_SLOT_LOADING = 0x0005;
constexpr uint32_t REG_LINK_TIMEOUT = 0x0013;
constexpr uint32_t REG_DROPPED_BURSTS = 0x0014;
constexpr uint32_t ERROR_BURST_OUTSIDE_LOAD = 1u << 7;
constexpr uint32_t ERROR_PACKET_TIMEOUT = 1u << 8;
constexpr uint32_t ERROR_START_REJECTED = 1u << 2;
constexpr uint32_t ERROR_WRITE_WITHOUT_CLAIM = 1u << 3;
constexpr uint32_t ERROR_LINK_LOST = 1u << 4;
constexpr uint32_t ERROR_HOST_CLOCK_STOPPED = 1u << 5;
constexpr uint32_t REG_TRACE_TRIGGER = 0x0010;
constexpr uint32_t REG_TRACE_CONTROL = 0x0011;
constexpr uint32_t CONTROL_TABLES_DONE = 1u << 4;
constexpr uint32_t CONTROL_TRACE_ARM = 1u << 3;
constexpr uint32_t STATUS_TRACE_TRIGGERED = 1u << 7;
constexpr uint32_t OP_TRACE_DUMP = 0x08000000;
constexpr size_t TRACE_EVENTS = 5120;
constexpr size_t TRACE_PACKET_WORDS = 1024;
constexpr uint32_t CONTROL_CAPTURE_ARM = 1u << 5;
constexpr uint32_t STATUS_CAPTURE_RUNNING = 1u << 8;
constexpr uint32_t ERROR_CAPTURE_OVERFLOW = 1u << 6;
constexpr int PACKET_CAPTURE = 6;

// one line of the decoded capture file, sorted within its frame
struct CaptureLine {
    uint32_t cycle = 0;
    int key = 0;    // channel or lane, 2 for the core's own events
    int kind = 0;   // order of lines with the same cycle and key
    std::string text;

    bool operator<(const CaptureLine& other) const
    {
        if (cycle != other.cycle)
            return cycle < other.cycle;
        if (key != other.key)
            return key < other.key;
        if (kind != other.kind)
            return kind < other.kind;
        return text < other.text;
    }
};

// a frame as the capture streams saw it
struct CaptureFrame {
    std::array<int, 2> number{-1, -1};  // frame number [7:0] from each stream's FRAME_START
    std::vector<CaptureLine> lines;
    std::array<size_t, 2> entries{};
    std::array<size_t, 2> packet_words{};
};

// decoder state of one capture stream
struct CaptureStream {
    uint32_t anchor = 0;
    int stamp_step = 0;
    uint32_t stamp_low = 0;
    bool flags = false;
    bool flag_error = false;
    bool flag_gap = false;
    int data_left = 0;
    std::array<uint32_t, 4> cycles{};
    bool burst_error = false;
    bool ready = false;
    int frame = -1;
    std::string closing;
    size_t entries = 0;
    size_t stamps = 0;
};

// a frame that the host started while a capture was armed
struct CaptureStart {
    uint32_t number = 0;
    std::string stream;
    uint64_t seed = 0;
    int width = 0;
    int height = 0;
};

// one packet from the device
struct Packet {
    int type = 0;
    int source = 0;
    bool aborted = false;
    std::vector<uint32_t> payload;
};

// a frame the host has started and the model has predicted
struct Frame {
    FrameResult expected;
    std::array<std::vector<DevicePacket>, 2> lanes;
    std::array<bool, 2> ended{};
    bool check = true;         // compare with the model
    bool expect_abort = false; // both lanes must end with the aborted status
    bool expect_padding = false;  // a packet must have been cut and padded
    bool allow_finished = false;  // a lane may have ended normally before the cut
    bool expect_read_error = false;  // a lane must end with status bit 0, or the frame must match
    std::string name;
};

// How a lane cut by a reset compares with the model
struct CutLane {
    bool prefix = true;   // every packet before the EOF is the model's, the last one maybe padded
    bool padded = false;  // the last packet before the EOF was completed with zero words
    std::string message;
};

// Check that a cut lane sent the model's packets in order up to its EOF. The
// last packet before the EOF may end in zero words where the reset cut it.
CutLane compare_cut_lane(const LaneOutput& expected, const std::vector<DevicePacket>& actual, int lane)
{
    CutLane result;
    std::vector<DevicePacket> wanted = parse_device_stream(expected.words).by_source[lane];
    size_t count = actual.empty() ? 0 : actual.size() - 1;
    for (size_t i = 0; i < count; i++) {
        const DevicePacket& got = actual[i];
        bool last = i + 1 == count;
        if (i >= wanted.size() || got.type != PACKET_PRED || wanted[i].type != PACKET_PRED
            || got.payload.size() != wanted[i].payload.size()) {
            result.prefix = false;
            result.message = "lane " + std::to_string(lane) + " packet " + std::to_string(i) + " is not the model's";
            return result;
        }
        size_t same = 0;
        while (same < got.payload.size() && got.payload[same] == wanted[i].payload[same])
            same++;
        if (same == got.payload.size())
            continue;
        // A reset can cut a packet after any word, even the first one after
        // its header, and the packet's place in the lane identifies it.
        bool zero_tail = true;
        for (size_t k = same; k < got.payload.size(); k++)
            zero_tail = zero_tail && got.payload[k] == 0;
        if (!last || !zero_tail) {
            result.prefix = false;
            result.message = "lane " + std::to_string(lane) + " packet " + std::to_string(i) + " differs from the model at word "
                             + std::to_string(same);
            return result;
        }
        result.padded = true;
    }
    return result;
}

// one step of a scenario, polled until it returns true
using Step = std::function<bool(uint64_t now_ns)>;

struct Host {
    std::deque<uint32_t> outgoing;
    std::deque<std::pair<int, int>> knobs;
    std::deque<Step> steps;
    std::vector<uint32_t> incoming;
    size_t parse_position = 0;
    std::vector<Packet> control_packets;
    std::vector<std::unique_ptr<Frame>> frames;
    Frame* running = nullptr;
    Tables tables = make_tables();
    std::vector<Picture> slot_pictures = std::vector<Picture>(NUM_SLOTS);
    std::array<bool, NUM_SLOTS> slot_loaded{};
    int last_grant = -1;       // load number of the last grant of this session
    uint64_t wait_until = 0;
    uint64_t timeout_ns = 0;
    int failures = 0;
    int checks = 0;
    bool done = false;
    uint64_t seed = 1;
    std::string scenario;
    int frozen_cycles = 0;   // testbench probes
    int odd_freezes = 0;
    int output_stalls = 0;
    std::array<CaptureStream, 2> capture;
    std::vector<CaptureFrame> capture_frames;
    std::vector<CaptureStart> capture_starts;
    bool capture_armed = false;
    size_t capture_packets = 0;
    std::array<int, 2> port_bursts{};  // testbench probe
    int stale_fences = 0;    // fence reports of an earlier load while the target loads again
    int stale_before = 0;
    int capture_type = 0;  // when set, replay capture packets are only counted
    uint64_t capture_words = 0;

    void fail(const std::string& message)
    {
        failures++;
        std::printf("host: FAIL %s\n", message.c_str());
    }

    void send(const std::vector<uint32_t>& words) { outgoing.insert(outgoing.end(), words.begin(), words.end()); }

    // split the incoming words into packets
    void parse()
    {
        while (parse_position < incoming.size()) {
            uint32_t header = incoming[parse_position];
            size_t length = header & 0xFFFF;
            if (incoming.size() - parse_position < length + 1)
                return;
            Packet packet;
            packet.type = header >> 28;
            packet.source = (header >> 26) & 3;
            packet.aborted = (header >> 25) & 1;
            packet.payload.assign(incoming.begin() + parse_position + 1, incoming.begin() + parse_position + 1 + length);
            parse_position += length + 1;
            if (packet.type < 1 || packet.type > PACKET_CAPTURE || packet.source > 2
                || (packet.type == PACKET_CAPTURE && (packet.source > 1 || length == 0 || length > 256))) {
                fail("unknown packet header " + hex(header));
                continue;
            }
            dispatch(packet, header);
        }
    }

    static std::string hex(uint32_t value)
    {
        char text[16];
        std::snprintf(text, sizeof text, "0x%08x", value);
        return text;
    }

    void dispatch(const Packet& packet, uint32_t header)
    {
        if (packet.type == PACKET_CAPTURE) {
            capture_packets++;
            if (capture_type != 0) {
                capture_words += packet.payload.size() + 1;
                return;
            }
            for (uint32_t word : packet.payload) {
                if (word >> 18)
                    fail("capture stream " + std::to_string(packet.source) + " word " + hex(word) + " has bits above 17");
                capture_entry(packet.source, word & 0x3FFFF, packet.payload.size() + 1);
            }
            return;
        }
        if (packet.source == 2) {
            control_packets.push_back(packet);
            return;
        }
        if (!running) {
            fail("lane packet " + hex(header) + " outside a frame");
            return;
        }
        DevicePacket device;
        device.type = packet.type;
        device.source = packet.source;
        device.aborted = packet.aborted;
        device.payload = packet.payload;
        running->lanes[packet.source].push_back(device);
        if (packet.type == PACKET_EOF)
            running->ended[packet.source] = true;
    }

    void capture_line(int stream, uint32_t cycle, int key, int kind, const std::string& text)
    {
        CaptureStream& state = capture[stream];
        if (state.frame < 0) {
            fail("capture stream " + std::to_string(stream) + ": " + text + " before any FRAME_START");
            return;
        }
        capture_frames[size_t(state.frame)].lines.push_back({cycle, key, kind, text});
    }

    // Decode one 18-bit entry of a stream. The share of the packet header is
    // counted with the entry, for the host link figures.
    void capture_entry(int stream, uint32_t entry, size_t packet_words)
    {
        CaptureStream& state = capture[stream];
        uint32_t type = entry >> 16;
        uint32_t value = entry & 0xFFFF;
        std::string name = std::to_string(stream);
        state.entries++;
        if (state.frame >= 0) {
            capture_frames[size_t(state.frame)].entries[size_t(stream)]++;
            capture_frames[size_t(state.frame)].packet_words[size_t(stream)] += packet_words;
        }
        if (!state.closing.empty()) {
            fail("capture stream " + name + ": entry " + hex(entry) + " after " + state.closing);
            return;
        }

        // followers of a STAMP or of a burst with gaps
        if (state.stamp_step != 0 || state.data_left != 0) {
            if (type != 2) {
                fail("capture stream " + name + ": entry " + hex(entry) + " where a DATA entry is due");
                state.stamp_step = 0;
                state.data_left = 0;
                return;
            }
            if (state.stamp_step == 1) {
                state.stamp_low = value;
                state.stamp_step = 2;
            } else if (state.stamp_step == 2) {
                state.anchor = (value << 16) | state.stamp_low;
                state.stamp_step = 0;
            } else {
                size_t beat = size_t(4 - state.data_left);
                state.cycles[beat] = state.cycles[beat - 1] + value;
                if (--state.data_left == 0)
                    capture_burst(stream);
            }
            return;
        }

        switch (type) {
        case 0:  // BURST
            state.anchor += value;
            state.cycles[0] = state.anchor;
            state.burst_error = state.flags && state.flag_error;
            if (state.flags && state.flag_gap) {
                state.data_left = 3;
            } else {
                for (size_t beat = 1; beat < 4; beat++)
                    state.cycles[beat] = state.anchor + uint32_t(beat);
                capture_burst(stream);
            }
            state.flags = false;
            break;
        case 1:  // READY
            state.anchor += value;
            state.ready = !state.ready;
            capture_line(stream, state.anchor, stream, 1,
                         "ready " + name + " " + std::to_string(state.anchor) + " " + std::to_string(int(state.ready)));
            break;
        case 2:
            fail("capture stream " + name + ": DATA entry " + hex(entry) + " with nothing before it");
            break;
        default: {
            uint32_t code = value >> 12;
            uint32_t argument = value & 0xFFF;
            switch (code) {
            case 0:  // FRAME_START
                state.frame++;
                if (capture_frames.size() <= size_t(state.frame))
                    capture_frames.resize(size_t(state.frame) + 1);
                capture_frames[size_t(state.frame)].number[size_t(stream)] = int(argument >> 4);
                state.anchor = 0;
                state.ready = argument & 1;
                capture_line(stream, 0, stream, -1,
                             "ready " + name + " 0 " + std::to_string(int(state.ready)));
                break;
            case 1:  // FLAGS
                state.flags = true;
                state.flag_error = argument & 1;
                state.flag_gap = (argument >> 1) & 1;
                break;
            case 2:  // STAMP
                state.stamp_step = 1;
                state.stamps++;
                break;
            case 3:
                capture_line(stream, state.anchor, 2, 3, "abort " + std::to_string(state.anchor));
                break;
            case 4:
                capture_line(stream, state.anchor, 2, 4, "core_reset " + std::to_string(state.anchor));
                break;
            case 5:
                capture_line(stream, state.anchor, stream, 2, "flush " + name + " " + std::to_string(state.anchor));
                break;
            case 6:
                state.closing = "link_lost";
                break;
            case 7:
                state.closing = "end";
                break;
            default:
                fail("capture stream " + name + ": unknown event " + hex(entry));
            }
        }
        }
    }

    void capture_burst(int stream)
    {
        CaptureStream& state = capture[stream];
        std::string text = "burst " + std::to_string(stream) + " " + std::to_string(int(state.burst_error));
        for (uint32_t cycle : state.cycles)
            text += " " + std::to_string(cycle);
        capture_line(stream, state.cycles[0], stream, 0, text);
    }

    // look for a control packet and consume it
    bool take_control(int type, std::function<bool(const Packet&)> match, Packet* out = nullptr)
    {
        for (size_t i = 0; i < control_packets.size(); i++)
            if (control_packets[i].type == type && match(control_packets[i])) {
                if (out)
                    *out = control_packets[i];
                control_packets.erase(control_packets.begin() + long(i));
                return true;
            }
        return false;
    }
};

Host host;

// steps

Step wait_ns(uint64_t duration)
{
    auto until = std::make_shared<uint64_t>(0);
    return [duration, until](uint64_t now) {
        if (*until == 0)
            *until = now + duration;
        return now >= *until;
    };
}

Step knob(int kind, int value)
{
    return [kind, value](uint64_t) {
        host.knobs.emplace_back(kind, value);
        return true;
    };
}

Step send(std::vector<uint32_t> words)
{
    return [words](uint64_t) {
        host.send(words);
        return true;
    };
}

// wait until the sent words have left the host
Step drain()
{
    return [](uint64_t) { return host.outgoing.empty(); };
}

// A load's number, as the device grants it
using LoadNumber = std::shared_ptr<int>;

LoadNumber new_load() { return std::make_shared<int>(-1); }

bool ack_for(const Packet& p, bool region, int index)
{
    return !p.payload.empty() && bool((p.payload[0] >> 8) & 1) == region && int(p.payload[0] & 0xF) == index;
}

// Take the answer to a LOAD_BEGIN. A grant must carry the number after the
// session's last grant.
Step expect_claim(bool region, int index, int result, LoadNumber number, uint64_t limit_ns, const std::string& what)
{
    auto start = std::make_shared<uint64_t>(0);
    return [=](uint64_t now) {
        if (*start == 0)
            *start = now;
        Packet packet;
        auto match = [&](const Packet& p) { return ack_for(p, region, index) && (p.payload[0] >> 24) < 0x10; };
        if (host.take_control(PACKET_LOAD_ACK, match, &packet)) {
            int got = packet.payload[0] >> 24;
            int granted = (packet.payload[0] >> 16) & 0xFF;
            host.checks++;
            if (got != result) {
                host.fail(what + ": LOAD_ACK result " + std::to_string(got) + ", expected " + std::to_string(result));
            } else if (got == 0x00) {
                if (host.last_grant >= 0 && granted != ((host.last_grant + 1) & 0xFF))
                    host.fail(what + ": load number " + std::to_string(granted) + " after " + std::to_string(host.last_grant));
                host.last_grant = granted;
                if (number)
                    *number = granted;
                std::printf("host: %s: LOAD_ACK result 0x00, load %d\n", what.c_str(), granted);
            } else {
                std::printf("host: %s: LOAD_ACK result 0x%02x\n", what.c_str(), got);
            }
            return true;
        }
        if (now - *start > limit_ns) {
            host.fail(what + ": no LOAD_ACK for the claim");
            return true;
        }
        return false;
    };
}

// Take the final LOAD_ACK of a granted load.
Step expect_end(bool region, int index, LoadNumber number, int result, uint64_t limit_ns, const std::string& what)
{
    auto start = std::make_shared<uint64_t>(0);
    return [=](uint64_t now) {
        if (*start == 0)
            *start = now;
        if (*number < 0) {
            host.fail(what + ": the load was never granted");
            return true;
        }
        Packet packet;
        auto match = [&](const Packet& p) {
            return ack_for(p, region, index) && (p.payload[0] >> 24) >= 0x10 && int((p.payload[0] >> 16) & 0xFF) == *number;
        };
        if (host.take_control(PACKET_LOAD_ACK, match, &packet)) {
            int got = packet.payload[0] >> 24;
            host.checks++;
            if (got != result)
                host.fail(what + ": LOAD_ACK result " + std::to_string(got) + ", expected " + std::to_string(result));
            else
                std::printf("host: %s: LOAD_ACK load %d result 0x%02x\n", what.c_str(), *number, got);
            return true;
        }
        if (now - *start > limit_ns) {
            host.fail(what + ": no final LOAD_ACK for load " + std::to_string(*number));
            return true;
        }
        return false;
    };
}

// Fail on any LOAD_ACK that ends the given load.
Step expect_no_end(bool region, int index, LoadNumber number, const std::string& what)
{
    return [=](uint64_t) {
        host.checks++;
        auto match = [&](const Packet& p) {
            return ack_for(p, region, index) && (p.payload[0] >> 24) >= 0x10 && int((p.payload[0] >> 16) & 0xFF) == *number;
        };
        if (host.take_control(PACKET_LOAD_ACK, match))
            host.fail(what + ": load " + std::to_string(*number) + " was ended");
        else
            std::printf("host: %s: no LOAD_ACK for load %d\n", what.c_str(), *number);
        return true;
    };
}

Step expect_register(uint32_t address, uint32_t mask, uint32_t value, uint64_t limit_ns, const std::string& what)
{
    auto start = std::make_shared<uint64_t>(0);
    return [=](uint64_t now) {
        if (*start == 0) {
            *start = now;
            host.send(reg_read_packet(uint16_t(address)));
        }
        Packet packet;
        if (host.take_control(PACKET_REG_DATA, [&](const Packet& p) { return p.payload.size() == 2 && p.payload[0] == address; }, &packet)) {
            host.checks++;
            if ((packet.payload[1] & mask) != value)
                host.fail(what + ": register " + Host::hex(address) + " reads " + Host::hex(packet.payload[1]));
            else
                std::printf("host: %s: register 0x%04x = %s\n", what.c_str(), address, Host::hex(packet.payload[1]).c_str());
            return true;
        }
        if (now - *start > limit_ns) {
            host.fail(what + ": no REG_DATA for " + Host::hex(address));
            return true;
        }
        return false;
    };
}

// report whether the running frame has ended, which must not happen when required
Step expect_running(const std::string& what, bool required)
{
    return [what, required](uint64_t) {
        Frame* frame = host.running;
        bool ended = !frame || (frame->ended[0] && frame->ended[1]);
        if (required)
            host.checks++;
        if (ended && required)
            host.fail(what + ": the frame had already ended");
        else if (ended)
            std::printf("host: %s after the frame ended\n", what.c_str());
        else
            std::printf("host: %s while %s runs\n", what.c_str(), frame->name.c_str());
        return true;
    };
}

// load a slot or region and wait for its completion
enum During { DURING_ANY, DURING_MAYBE, DURING_FRAME };

void load(bool region, int index, const std::vector<Burst>& bursts, const std::string& what,
          During during = DURING_ANY)
{
    LoadNumber number = new_load();
    host.steps.push_back(send(load_packets(region, index, bursts)));
    host.steps.push_back(expect_claim(region, index, 0x00, number, 2'000'000, what + " claim"));
    if (during != DURING_ANY)
        host.steps.push_back(expect_running(what + " claimed", during == DURING_FRAME));
    host.steps.push_back(expect_end(region, index, number, 0x10, 20'000'000, what + " complete"));
}

// wait for both EOF packets of the running frame and check it
Step finish_frame(uint64_t limit_ns)
{
    auto start = std::make_shared<uint64_t>(0);
    return [=](uint64_t now) {
        if (*start == 0)
            *start = now;
        Frame* frame = host.running;
        if (!frame)
            return true;
        bool ended = frame->ended[0] && frame->ended[1];
        if (!ended && now - *start <= limit_ns)
            return false;
        host.checks++;
        if (!ended) {
            host.fail(frame->name + ": no EOF from lane" + std::string(frame->ended[0] ? " 1" : " 0") + " after " + std::to_string(limit_ns) + " ns");
        } else if (frame->expect_abort) {
            bool padded = false;
            for (int lane = 0; lane < 2; lane++) {
                const DevicePacket& last = frame->lanes[lane].back();
                bool aborted = last.aborted && !last.payload.empty() && ((last.payload[0] >> 16) & 2);
                // A lane that finished before the cut must match the model whole.
                if (!aborted && frame->allow_finished) {
                    Comparison whole = compare_lane(frame->expected.lane[lane], frame->lanes[lane], lane);
                    if (!whole.match)
                        host.fail(frame->name + ": lane " + std::to_string(lane) + " ended before the cut and " + whole.message);
                    else
                        std::printf("host: %s: lane %d had ended before the cut and matches the model\n", frame->name.c_str(), lane);
                    continue;
                }
                if (!aborted)
                    host.fail(frame->name + ": lane " + std::to_string(lane) + " EOF is not marked aborted");
                CutLane cut = compare_cut_lane(frame->expected.lane[lane], frame->lanes[lane], lane);
                if (!cut.prefix)
                    host.fail(frame->name + ": " + cut.message);
                padded = padded || cut.padded;
                std::printf("host: %s: lane %d sent %zu packets before its aborted EOF%s\n", frame->name.c_str(), lane,
                            frame->lanes[lane].size() - 1, cut.padded ? ", the last one padded" : "");
            }
            if (frame->expect_padding && !padded)
                host.fail(frame->name + ": the reset cut no packet");
            std::printf("host: %s: %s\n", frame->name.c_str(),
                        frame->allow_finished ? "every lane ended aborted or matched the model" : "both lanes ended aborted");
        } else if (frame->expect_read_error) {
            // The channel reset must retire reads of this frame, or come when the frame needs none.
            bool retired = false;
            bool match = true;
            for (int lane = 0; lane < 2; lane++) {
                const DevicePacket& last = frame->lanes[lane].back();
                uint32_t status = last.type == PACKET_EOF && !last.payload.empty() ? last.payload[0] >> 16 : 0xFFFF;
                std::printf("host: %s: lane %d EOF status 0x%04x after %zu packets\n", frame->name.c_str(), lane, status,
                            frame->lanes[lane].size() - 1);
                if (status & 1) {
                    retired = true;
                    if (status & ~1u)
                        host.fail(frame->name + ": lane " + std::to_string(lane) + " EOF status has bits beyond the read error");
                } else {
                    match = match && compare_lane(frame->expected.lane[lane], frame->lanes[lane], lane).match;
                }
            }
            if (!retired)
                host.fail(frame->name + ": no read was retired with error, so the reset missed the frame's reads");
            else if (!match)
                host.fail(frame->name + ": a lane without a read error differs from the model");
        } else if (frame->check) {
            for (int lane = 0; lane < 2; lane++) {
                Comparison result = compare_lane(frame->expected.lane[lane], frame->lanes[lane], lane);
                if (!result.match) {
                    host.fail(frame->name + ": " + result.message);
                    const DevicePacket& last = frame->lanes[lane].back();
                    if (last.type == PACKET_EOF && last.payload.size() == 4)
                        std::printf("host: lane %d EOF: status 0x%04x frame %u, %u blocks, %u cycles, %u rejected models\n", lane,
                                    last.payload[0] >> 16, last.payload[0] & 0xFFFF, last.payload[1], last.payload[2], last.payload[3]);
                }
                else
                    std::printf("host: %s: lane %d matches the model, %zu packets\n", frame->name.c_str(), lane,
                                frame->lanes[lane].size());
            }
        }
        host.running = nullptr;
        return true;
    };
}

// generate a stream, load what it references and predict it
struct Prepared {
    Stream stream;
    FrameResult expected;
};

std::shared_ptr<Prepared> prepare(const StreamOptions& options, int region,
                                  const std::array<bool, NUM_SLOTS>& avoid = {})
{
    auto prepared = std::make_shared<Prepared>();
    prepared->stream = generate_stream(options);
    prepared->stream.desc.region = region;

    // move references off the slots of a frame that may still run
    std::array<int, NUM_SLOTS> moved;
    moved.fill(-1);
    std::array<bool, NUM_SLOTS> taken = avoid;
    for (int ref = 1; ref <= 7; ref++)
        if (!avoid[prepared->stream.desc.slot[ref]])
            taken[prepared->stream.desc.slot[ref]] = true;
    for (int ref = 1; ref <= 7; ref++) {
        int& slot = prepared->stream.desc.slot[ref];
        if (!avoid[slot])
            continue;
        if (moved[slot] < 0)
            for (int free = 0; free < NUM_SLOTS && moved[slot] < 0; free++)
                if (!taken[free]) {
                    moved[slot] = free;
                    taken[free] = true;
                }
        if (moved[slot] < 0)
            host.fail("no free slot for reference " + std::to_string(ref));
        else
            slot = moved[slot];
    }
    std::string legality = check_stream(prepared->stream);
    if (!legality.empty())
        host.fail("generator made an illegal stream: " + legality);
    std::vector<Picture> pictures = make_references(prepared->stream.desc, prepared->stream.desc.bit_depth, options.seed);
    // A slot that gets new content must be loaded again before this frame.
    for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (pictures[slot].planes[0].width > 0) {
            host.slot_pictures[slot] = pictures[slot];
            host.slot_loaded[slot] = false;
        }
    std::array<const Picture*, NUM_SLOTS> pointers{};
    for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (host.slot_pictures[slot].planes[0].width > 0)
            pointers[slot] = &host.slot_pictures[slot];
    ModelOptions model_options;
    model_options.bit_depth = prepared->stream.desc.bit_depth;
    prepared->expected = run_frame(host.tables, pointers, prepared->stream.desc, prepared->stream.records, model_options);
    return prepared;
}

// load the references of a prepared frame and its records
// With during_frame, the first load must be claimed while a frame runs. The
// later ones may outlast a short frame.
void load_frame(const std::shared_ptr<Prepared>& prepared, bool reload_slots, bool during_frame = false)
{
    std::array<bool, NUM_SLOTS> wanted{};
    During during = during_frame ? DURING_FRAME : DURING_ANY;
    for (int ref = 1; ref <= 7; ref++)
        wanted[prepared->stream.desc.slot[ref]] = true;
    for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (wanted[slot] && (reload_slots || !host.slot_loaded[slot])) {
            load(false, slot, pack_picture(host.slot_pictures[slot], slot), "slot " + std::to_string(slot), during);
            host.slot_loaded[slot] = true;
            during = during_frame ? DURING_MAYBE : DURING_ANY;
        }
    load(true, prepared->stream.desc.region, pack_records(prepared->stream.records, prepared->stream.desc.region),
         "region " + std::to_string(prepared->stream.desc.region), during);
}

enum Expect { EXPECT_MATCH, EXPECT_NOTHING, EXPECT_ABORT, EXPECT_ABORT_PADDED, EXPECT_READ_ERROR, EXPECT_CUT };

Step start_frame(const std::shared_ptr<Prepared>& prepared, const std::string& name, Expect expect = EXPECT_MATCH)
{
    return [=](uint64_t) {
        auto frame = std::make_unique<Frame>();
        frame->expected = prepared->expected;
        frame->name = name;
        frame->check = expect == EXPECT_MATCH;
        frame->expect_abort = expect == EXPECT_ABORT || expect == EXPECT_ABORT_PADDED || expect == EXPECT_CUT;
        frame->allow_finished = expect == EXPECT_CUT;
        frame->expect_padding = expect == EXPECT_ABORT_PADDED;
        frame->expect_read_error = expect == EXPECT_READ_ERROR;
        host.running = frame.get();
        host.frames.push_back(std::move(frame));
        if (host.capture_armed && expect != EXPECT_NOTHING) {
            const FrameDesc& desc = prepared->stream.desc;
            host.capture_starts.push_back({desc.number, prepared->stream.options.name, prepared->stream.options.seed,
                                           desc.width, desc.height});
        }
        host.send(frame_start_packet(prepared->stream.desc, uint32_t(prepared->stream.records.size())));
        std::printf("host: %s: start, %dx%d, %zu records\n", name.c_str(), prepared->stream.desc.width,
                    prepared->stream.desc.height, prepared->stream.records.size());
        return true;
    };
}

// wait until the running frame has sent some lane words
Step wait_lane_words(size_t count, uint64_t limit_ns)
{
    auto start = std::make_shared<uint64_t>(0);
    return [=](uint64_t now) {
        if (*start == 0)
            *start = now;
        Frame* frame = host.running;
        size_t words = 0;
        if (frame)
            for (auto& lane : frame->lanes)
                for (auto& packet : lane)
                    words += packet.payload.size() + 1;
        return words >= count || now - *start > limit_ns;
    };
}

StreamOptions small_options(uint64_t seed, int width, int height)
{
    StreamOptions options;
    options.name = "tb";
    options.seed = seed;
    options.width = width;
    options.height = height;
    options.obmc_percent = 0;
    options.warp_percent = 40;
    options.shear_percent = 20;
    options.references = 2;
    options.intra_percent = 10;
    return options;
}

// scenarios

void scenario_frames()
{
    host.steps.push_back(knob(KNOB_USB_DRIFT, 150));
    host.steps.push_back(knob(KNOB_CORE_DRIFT, -120));
    host.steps.push_back(send(sync_packet()));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "ID"));
    host.steps.push_back(send(table_packets(host.tables)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, 1u << 4)));
    const int sizes[][2] = {{128, 64}, {100, 60}, {136, 72}};
    for (int index = 0; index < 3; index++) {
        StreamOptions options = small_options(host.seed + index, sizes[index][0], sizes[index][1]);
        if (index == 2) {
            options.tile_cols = {1, 2};
            host.steps.push_back(knob(KNOB_TXE_GAPS, 30));
            host.steps.push_back(knob(KNOB_RXF_GAPS, 20));
        }
        auto prepared = prepare(options, index & 1);
        load_frame(prepared, false);
        std::string name = "frame " + std::to_string(index);
        host.steps.push_back(start_frame(prepared, name));
        host.steps.push_back(finish_frame(40'000'000));
    }
}

// One 128x64 frame, a superblock on each lane, for the netlist of the image
void scenario_netlist_frame()
{
    host.steps.push_back(send(sync_packet()));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "ID"));
    host.steps.push_back(send(table_packets(host.tables)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, 1u << 4)));
    StreamOptions options = small_options(host.seed, 128, 64);
    options.obmc_percent = 60;
    auto prepared = prepare(options, 0);
    load_frame(prepared, false);
    host.steps.push_back(start_frame(prepared, "netlist frame"));
    host.steps.push_back(finish_frame(40'000'000));
}

void register_setup()
{
    host.steps.push_back(send(sync_packet()));
    host.steps.push_back(send(table_packets(host.tables)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, 1u << 4)));
}

void scenario_fence_after_load()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    for (int ref = 1; ref <= 7; ref++)
        host.slot_loaded[prepared->stream.desc.slot[ref]] = true;
    LoadNumber number = new_load();
    int slot = prepared->stream.desc.slot[1];
    for (int other = 0; other < NUM_SLOTS; other++)
        if (other != slot && host.slot_loaded[other])
            load(false, other, pack_picture(host.slot_pictures[other], other), "slot " + std::to_string(other));
    load(true, 0, pack_records(prepared->stream.records, 0), "region 0");
    // hold the write queues full while the last load is in flight, then start at once
    host.steps.push_back(send(load_packets(false, slot, pack_picture(host.slot_pictures[slot], slot))));
    host.steps.push_back(drain());
    host.steps.push_back(knob(KNOB_SDRAM_PAUSE, 3000));
    host.steps.push_back(start_frame(prepared, "early start", EXPECT_NOTHING));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_START_REJECTED, ERROR_START_REJECTED, 2'000'000, "early start rejected"));
    host.steps.push_back([](uint64_t) { host.running = nullptr; return true; });
    host.steps.push_back(expect_claim(false, slot, 0x00, number, 2'000'000, "last slot claim"));
    host.steps.push_back(expect_end(false, slot, number, 0x10, 20'000'000, "last slot complete"));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_START_REJECTED)));
    host.steps.push_back(start_frame(prepared, "start after fence"));
    host.steps.push_back(finish_frame(40'000'000));
}

void scenario_core_reset(const std::vector<size_t>& cuts, const std::string& name, Expect expect)
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(prepared, false);

    // Cut the frame after each word count in turn, each cut followed by a
    // whole frame. Only the first cut must land inside a packet, because a
    // later one can fall between two packets of both lanes.
    for (size_t index = 0; index < cuts.size(); index++) {
        size_t after_words = cuts[index];
        std::string cut = name + " after " + std::to_string(after_words) + " words";
        Expect cut_expect = index == 0 || expect != EXPECT_ABORT_PADDED ? expect : EXPECT_ABORT;
        host.steps.push_back(start_frame(prepared, cut + " cut", cut_expect));
        host.steps.push_back(wait_lane_words(after_words, 20'000'000));
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, (1u << 4) | CONTROL_CORE_RESET)));
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, 1u << 4)));
        host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "access after core reset"));
        host.steps.push_back(finish_frame(20'000'000));
        host.steps.push_back(start_frame(prepared, cut + " next frame"));
        host.steps.push_back(finish_frame(40'000'000));
    }
}

void scenario_channel_reset_reads(int channel)
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(prepared, false);
    std::string name = std::string("channel ") + char('A' + channel) + " reset";
    host.steps.push_back(start_frame(prepared, name + " cut", EXPECT_READ_ERROR));
    // wait for the first lane words, while the lanes still fetch
    host.steps.push_back(wait_lane_words(1, 20'000'000));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, (1u << 4) | (CONTROL_CHANNEL_A_RESET << channel))));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, 1u << 4)));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "access after channel reset"));
    host.steps.push_back(finish_frame(40'000'000));
    host.steps.push_back(start_frame(prepared, name + " next frame"));
    host.steps.push_back(finish_frame(40'000'000));
}

void scenario_channel_reset_load()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    int slot = prepared->stream.desc.slot[1];
    for (int ref = 1; ref <= 7; ref++)
        host.slot_loaded[prepared->stream.desc.slot[ref]] = true;
    for (int other = 0; other < NUM_SLOTS; other++)
        if (other != slot && host.slot_loaded[other])
            load(false, other, pack_picture(host.slot_pictures[other], other), "slot " + std::to_string(other));
    load(true, 0, pack_records(prepared->stream.records, 0), "region 0");

    // reset channel A half way through the load of the first reference
    std::vector<Burst> bursts = pack_picture(host.slot_pictures[slot], slot);
    std::vector<Burst> first(bursts.begin(), bursts.begin() + long(bursts.size() / 2));
    std::vector<Burst> second(bursts.begin() + long(bursts.size() / 2), bursts.end());
    LoadNumber number = new_load();
    host.steps.push_back(send(load_begin_packet(false, slot)));
    host.steps.push_back(send(mem_write_packets(first)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, (1u << 4) | CONTROL_CHANNEL_A_RESET)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, 1u << 4)));
    host.steps.push_back(send(mem_write_packets(second)));
    host.steps.push_back(send(load_end_packet()));
    host.steps.push_back(expect_claim(false, slot, 0x00, number, 2'000'000, "cut load claim"));
    host.steps.push_back(expect_end(false, slot, number, 0x11, 20'000'000, "cut load cancelled"));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_START_REJECTED)));
    host.steps.push_back(start_frame(prepared, "start on a cut slot", EXPECT_NOTHING));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_START_REJECTED, ERROR_START_REJECTED, 2'000'000, "start on a cut slot rejected"));
    host.steps.push_back([](uint64_t) { host.running = nullptr; return true; });
    load(false, slot, bursts, "reload slot " + std::to_string(slot));
    host.steps.push_back(start_frame(prepared, "frame after reload"));
    host.steps.push_back(finish_frame(40'000'000));
}

// a new host session: forget the old one's words and packets
Step new_session()
{
    return [](uint64_t) {
        host.incoming.clear();
        host.parse_position = 0;
        host.running = nullptr;
        host.control_packets.clear();
        host.last_grant = -1;
        std::printf("host: new session\n");
        return true;
    };
}

uint32_t slot_bit(int slot) { return 1u << slot; }

// Load every reference of a prepared frame but one, and its records, and
// return the slot that is left out.
int load_all_but_first(const std::shared_ptr<Prepared>& prepared)
{
    int slot = prepared->stream.desc.slot[1];
    for (int ref = 1; ref <= 7; ref++)
        host.slot_loaded[prepared->stream.desc.slot[ref]] = true;
    for (int other = 0; other < NUM_SLOTS; other++)
        if (other != slot && host.slot_loaded[other])
            load(false, other, pack_picture(host.slot_pictures[other], other), "slot " + std::to_string(other));
    load(true, prepared->stream.desc.region, pack_records(prepared->stream.records, prepared->stream.desc.region),
         "region " + std::to_string(prepared->stream.desc.region));
    return slot;
}

// the first two bursts of each channel
std::vector<Burst> few_bursts(const std::vector<Burst>& bursts)
{
    std::vector<Burst> few;
    int count[2] = {0, 0};
    for (const Burst& burst : bursts)
        if (count[burst.channel] < 2) {
            few.push_back(burst);
            count[burst.channel]++;
        }
    return few;
}

// With the SDRAM clock held, load a few bursts of a slot and end the load, so
// that both fences are queued. A channel B reset then cancels the load and
// flushes channel B's queue, and a reload of the slot is granted while channel
// A's fence of the first load still waits. The SDRAM clock can be held for
// only 6 us before a refresh is missed, so no step waits for more than one answer.
void stale_fence_reload(int slot, const std::vector<Burst>& bursts, LoadNumber first, LoadNumber second)
{
    std::vector<uint32_t> words = load_begin_packet(false, slot);
    for (uint32_t word : mem_write_packets(few_bursts(bursts)))
        words.push_back(word);
    for (const auto& packet : {load_end_packet(), reg_write_packet(REG_CONTROL, (1u << 4) | CONTROL_CHANNEL_B_RESET),
                               reg_write_packet(REG_CONTROL, 1u << 4)})
        words.insert(words.end(), packet.begin(), packet.end());
    host.steps.push_back([](uint64_t) {
        host.stale_before = host.stale_fences;
        return true;
    });
    host.steps.push_back(knob(KNOB_SDRAM_PAUSE, 6'000));
    host.steps.push_back(send(words));
    host.steps.push_back(expect_claim(false, slot, 0x00, first, 2'000'000, "first load claim"));
    host.steps.push_back(expect_end(false, slot, first, 0x11, 2'000'000, "first load cancelled by the channel B reset"));
    host.steps.push_back(send(load_begin_packet(false, slot)));
    host.steps.push_back(expect_claim(false, slot, 0x00, second, 2'000'000, "reload claimed"));
}

// The first load's channel A fence must have reached control while the reload was open.
Step expect_stale_fence(const std::string& what)
{
    return [what](uint64_t) {
        host.checks++;
        int seen = host.stale_fences - host.stale_before;
        if (seen < 1)
            host.fail(what + ": no fence of an earlier load arrived while the slot loaded again");
        else
            std::printf("host: %s: %d fence reports of an earlier load arrived during the reload and did not count\n",
                        what.c_str(), seen);
        return true;
    };
}

// A load is cancelled by a channel B reset after both its fences were queued,
// with the SDRAM clock held so that channel A's fence still waits. A reload of
// the same slot is granted while that fence waits and is cancelled by a host
// reset after the fence has arrived. A third load must complete only on its
// own fences, and no load number may be given twice.
void scenario_load_tag_reuse()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    int slot = load_all_but_first(prepared);
    std::vector<Burst> bursts = pack_picture(host.slot_pictures[slot], slot);
    LoadNumber first = new_load(), second = new_load(), third = new_load();

    stale_fence_reload(slot, bursts, first, second);
    host.steps.push_back(send(mem_write_packets(few_bursts(bursts))));
    host.steps.push_back(drain());
    host.steps.push_back(wait_ns(8'000));
    host.steps.push_back(expect_stale_fence("first load's channel A fence"));
    host.steps.push_back(expect_no_end(false, slot, second, "reload still open before the host reset"));
    host.steps.push_back(knob(KNOB_USB_STOP, 20'000));
    host.steps.push_back(wait_ns(30'000));
    host.steps.push_back(new_session());
    host.steps.push_back(send(sync_packet()));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 2'000'000, "access after the host reset"));
    host.steps.push_back(expect_register(REG_SLOT_VALID, slot_bit(slot), 0, 1'000'000, "slot invalid after two cancelled loads"));
    host.steps.push_back(expect_register(REG_SLOT_LOADING, slot_bit(slot), 0, 1'000'000, "slot not loading after the host reset"));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_LINK_LOST | ERROR_HOST_CLOCK_STOPPED)));
    host.steps.push_back(send(load_packets(false, slot, bursts)));
    host.steps.push_back(expect_claim(false, slot, 0x00, third, 2'000'000, "third load claim"));
    host.steps.push_back(expect_end(false, slot, third, 0x10, 20'000'000, "third load complete"));
    host.steps.push_back([=](uint64_t) {
        host.checks++;
        std::printf("host: loads %d, %d, %d\n", *first, *second, *third);
        if (*first == *second || *second == *third || *first == *third)
            host.fail("a load number was given twice");
        return true;
    });
    host.steps.push_back(start_frame(prepared, "frame after three loads"));
    host.steps.push_back(finish_frame(40'000'000));
}

// A load is cancelled by a channel B reset after its fences were queued, and
// a reload of the same slot is granted while channel A's fence of the first
// load still waits behind the held SDRAM clock. That fence must not count.
void scenario_channel_reset_load_tags()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    int slot = load_all_but_first(prepared);
    std::vector<Burst> bursts = pack_picture(host.slot_pictures[slot], slot);
    LoadNumber first = new_load(), second = new_load();

    stale_fence_reload(slot, bursts, first, second);
    host.steps.push_back(expect_register(REG_SLOT_LOADING, slot_bit(slot), slot_bit(slot), 1'000'000, "reload holds the slot"));
    host.steps.push_back(send(mem_write_packets(bursts)));
    host.steps.push_back(send(load_end_packet()));
    host.steps.push_back(expect_end(false, slot, second, 0x10, 20'000'000, "reload complete"));
    host.steps.push_back(expect_stale_fence("first load's channel A fence"));
    host.steps.push_back(start_frame(prepared, "frame after the reload"));
    host.steps.push_back(finish_frame(40'000'000));
}

// An old session dies in the middle of a long MEM_WRITE while usb_clk keeps
// running. After the packet time-out the new session's first request is
// answered and the references are intact.
void scenario_host_restart_mid_burst()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(prepared, false);
    std::array<bool, NUM_SLOTS> referenced{};
    uint32_t references = 1u << (16 + prepared->stream.desc.region);
    for (int ref = 1; ref <= 7; ref++) {
        referenced[prepared->stream.desc.slot[ref]] = true;
        references |= slot_bit(prepared->stream.desc.slot[ref]);
    }
    int spare = 0;
    while (referenced[spare])
        spare++;
    host.steps.push_back(start_frame(prepared, "frame before the restart"));
    host.steps.push_back(finish_frame(40'000'000));
    host.steps.push_back(send(reg_write_packet(REG_LINK_TIMEOUT, 3'000)));
    host.steps.push_back(expect_register(REG_LINK_TIMEOUT, 0xFFFFFFFF, 3'000, 1'000'000, "time-out of 30 us"));
    host.steps.push_back(send(load_begin_packet(false, spare)));
    host.steps.push_back(expect_claim(false, spare, 0x00, nullptr, 2'000'000, "spare slot claim"));

    // the old session stops 29 words into a MEM_WRITE of 65,535 bursts
    std::vector<uint32_t> cut = {0x04000000u | 0xFFFFu, uint32_t(1530 * spare) << 9};
    for (uint32_t word = 0; word < 29; word++)
        cut.push_back(0xC0DE0000u | word);
    host.steps.push_back(send(cut));
    host.steps.push_back(drain());
    host.steps.push_back(wait_ns(60'000));

    host.steps.push_back(new_session());
    host.steps.push_back(send(sync_packet()));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "first request of the new session"));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_PACKET_TIMEOUT | ERROR_LINK_LOST | ERROR_HOST_CLOCK_STOPPED,
                                         ERROR_PACKET_TIMEOUT | ERROR_LINK_LOST, 1'000'000, "packet time-out recorded"));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_PACKET_TIMEOUT | ERROR_LINK_LOST)));
    host.steps.push_back(expect_register(REG_SLOT_VALID, references | slot_bit(spare), references, 1'000'000, "references intact, spare slot invalid"));
    host.steps.push_back(expect_register(REG_SLOT_LOADING, 0xFFFFFFFF, 0, 1'000'000, "no load open"));
    host.steps.push_back(expect_register(REG_LINK_TIMEOUT, 0xFFFFFFFF, 3'000, 1'000'000, "time-out kept"));
    host.steps.push_back(start_frame(prepared, "frame after the restart, no reload"));
    host.steps.push_back(finish_frame(40'000'000));
}

// A load of a slot writes its Cr plane into the next slot's rows. The bursts
// are dropped and counted, the load is refused with 0x12 and a start that uses
// the slot is rejected until a correct load completes.
void scenario_load_out_of_range()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    int slot = load_all_but_first(prepared);
    std::vector<Burst> bursts = pack_picture(host.slot_pictures[slot], slot);
    std::vector<Burst> moved = bursts;
    int shift = slot < NUM_SLOTS - 1 ? 1530 : -1530;
    uint32_t cr_row = uint32_t(1530 * slot + 1275);
    uint32_t outside = 0;
    for (Burst& burst : moved)
        if ((burst.address >> 6) >= cr_row) {
            burst.address = uint32_t(int(burst.address) + shift * 64);
            outside++;
        }
    std::printf("host: slot %d loads its Cr plane at the rows of slot %d, %u bursts\n", slot, slot + (shift > 0 ? 1 : -1), outside);
    LoadNumber number = new_load();
    host.steps.push_back(send(reg_write_packet(REG_DROPPED_BURSTS, 0xFFFF)));
    host.steps.push_back(send(load_packets(false, slot, moved)));
    host.steps.push_back(expect_claim(false, slot, 0x00, number, 2'000'000, "misplaced load claim"));
    host.steps.push_back(expect_end(false, slot, number, 0x12, 20'000'000, "misplaced load refused"));
    host.steps.push_back(expect_register(REG_DROPPED_BURSTS, 0xFFFFFFFF, outside, 1'000'000, "dropped bursts counted"));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_BURST_OUTSIDE_LOAD, ERROR_BURST_OUTSIDE_LOAD, 1'000'000, "burst outside load flagged"));
    host.steps.push_back(expect_register(REG_SLOT_VALID, slot_bit(slot), 0, 1'000'000, "slot stays invalid"));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_BURST_OUTSIDE_LOAD | ERROR_START_REJECTED)));
    host.steps.push_back(start_frame(prepared, "start on the refused slot", EXPECT_NOTHING));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_START_REJECTED, ERROR_START_REJECTED, 2'000'000, "start on the refused slot rejected"));
    host.steps.push_back([](uint64_t) { host.running = nullptr; return true; });
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_START_REJECTED)));
    host.steps.push_back(send(reg_write_packet(REG_DROPPED_BURSTS, 0xFFFF)));
    host.steps.push_back(expect_register(REG_DROPPED_BURSTS, 0xFFFFFFFF, 0, 1'000'000, "dropped count cleared"));
    load(false, slot, bursts, "correct load of slot " + std::to_string(slot));
    host.steps.push_back(start_frame(prepared, "frame after the correct load"));
    host.steps.push_back(finish_frame(40'000'000));
}

// ABORT ends a running frame while the next frame's records load with their
// fences held by the SDRAM clock. The load must still complete, and the next
// frame must start and match the model.
void scenario_abort_load_fences()
{
    register_setup();
    auto first = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(first, false);
    std::array<bool, NUM_SLOTS> running_slots{};
    for (int ref = 1; ref <= 7; ref++)
        running_slots[first->stream.desc.slot[ref]] = true;
    auto next = prepare(small_options(host.seed + 1, 100, 60), 1, running_slots);
    std::vector<Burst> records = pack_records(next->stream.records, 1);
    LoadNumber number = new_load();

    host.steps.push_back(start_frame(first, "aborted frame", EXPECT_ABORT));
    host.steps.push_back(send(load_begin_packet(true, 1)));
    host.steps.push_back(expect_claim(true, 1, 0x00, number, 2'000'000, "region 1 claim"));
    host.steps.push_back(send(mem_write_packets(records)));
    host.steps.push_back(drain());
    host.steps.push_back(wait_ns(20'000));
    host.steps.push_back(knob(KNOB_SDRAM_PAUSE, 6'000));
    host.steps.push_back(wait_ns(500));
    host.steps.push_back(expect_running("abort with region 1's fences pending", true));
    host.steps.push_back(send(load_end_packet()));
    host.steps.push_back(send(abort_packet()));
    host.steps.push_back(wait_ns(3'000));
    host.steps.push_back(expect_no_end(true, 1, number, "fences still held"));
    host.steps.push_back(expect_end(true, 1, number, 0x10, 20'000'000, "region 1 complete after the abort"));
    host.steps.push_back(finish_frame(20'000'000));
    std::array<bool, NUM_SLOTS> wanted{};
    for (int ref = 1; ref <= 7; ref++)
        wanted[next->stream.desc.slot[ref]] = true;
    for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (wanted[slot] && !host.slot_loaded[slot]) {
            load(false, slot, pack_picture(host.slot_pictures[slot], slot), "slot " + std::to_string(slot));
            host.slot_loaded[slot] = true;
        }
    host.steps.push_back(start_frame(next, "frame after the abort"));
    host.steps.push_back(finish_frame(40'000'000));
}

void scenario_host_clock_stop()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(prepared, false);
    host.steps.push_back(start_frame(prepared, "frame cut by link loss", EXPECT_NOTHING));
    host.steps.push_back(wait_lane_words(200, 20'000'000));
    host.steps.push_back(knob(KNOB_USB_STOP, 200'000));
    host.steps.push_back(wait_ns(250'000));
    host.steps.push_back([](uint64_t) {
        // a new session: forget the old one's words
        host.incoming.clear();
        host.parse_position = 0;
        host.running = nullptr;
        host.control_packets.clear();
        host.last_grant = -1;
        return true;
    });
    host.steps.push_back(send(sync_packet()));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 2'000'000, "access after link loss"));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_LINK_LOST | ERROR_HOST_CLOCK_STOPPED,
                                         ERROR_LINK_LOST | ERROR_HOST_CLOCK_STOPPED, 2'000'000, "watchdog recorded the loss"));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_LINK_LOST | ERROR_HOST_CLOCK_STOPPED)));
    host.steps.push_back(start_frame(prepared, "frame after link loss, no reload"));
    host.steps.push_back(finish_frame(40'000'000));
}

void scenario_load_claim()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(prepared, false);
    int slot = prepared->stream.desc.slot[1];
    host.steps.push_back(start_frame(prepared, "frame with a refused load"));
    std::vector<Burst> garbage = pack_picture(make_reference(prepared->stream.desc.width, prepared->stream.desc.height, 10, 99), slot);
    host.steps.push_back(send(load_packets(false, slot, garbage)));
    host.steps.push_back(expect_claim(false, slot, 0x01, nullptr, 2'000'000, "load into a slot in use"));
    host.steps.push_back(finish_frame(40'000'000));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_WRITE_WITHOUT_CLAIM, ERROR_WRITE_WITHOUT_CLAIM, 2'000'000,
                                         "refused writes counted"));
    host.steps.push_back(start_frame(prepared, "frame after the refused load"));
    host.steps.push_back(finish_frame(40'000'000));
}

// Each frame's references and records load while the frame before it runs,
// and each frame starts as soon as the one before it has ended.
void scenario_overlapped(const std::vector<StreamOptions>& list)
{
    register_setup();
    std::vector<std::shared_ptr<Prepared>> prepared;
    prepared.push_back(prepare(list[0], 0));
    load_frame(prepared[0], false);
    for (size_t index = 0; index < list.size(); index++) {
        std::string name = "frame " + std::to_string(index);
        host.steps.push_back(start_frame(prepared[index], name));
        if (index + 1 < list.size()) {
            std::array<bool, NUM_SLOTS> running_slots{};
            for (int ref = 1; ref <= 7; ref++)
                running_slots[prepared[index]->stream.desc.slot[ref]] = true;
            prepared.push_back(prepare(list[index + 1], int((index + 1) & 1), running_slots));
            load_frame(prepared[index + 1], false, true);
        }
        host.steps.push_back(finish_frame(40'000'000));
    }
}

void scenario_load_during_frame()
{
    scenario_overlapped({small_options(host.seed, 128, 64), small_options(host.seed + 1, 100, 60)});
}

void scenario_back_to_back()
{
    std::vector<StreamOptions> list = {small_options(host.seed + 2, 136, 72), small_options(host.seed, 128, 64),
                                       small_options(host.seed + 3, 192, 64), small_options(host.seed + 4, 72, 72)};
    list[0].tile_cols = {1, 2};
    list[2].tile_cols = {1, 1, 1};
    list[2].obmc_percent = 40;
    list[3].obmc_percent = 40;
    list[3].tile_rows = {1, 1};
    list[3].references = 3;
    scenario_overlapped(list);
}

// A 10-bit, a 12-bit and a 10-bit frame, each with its own references, so
// that the lanes change their rounding and clip range at every start.
constexpr uint32_t REG_FRAME_INFO = 0x000A;

void scenario_bit_depth_switch()
{
    register_setup();
    const int depths[] = {10, 12, 10};
    for (int index = 0; index < 3; index++) {
        StreamOptions options = small_options(host.seed + 20 + uint64_t(index), 136, 72);
        options.obmc_percent = 40;
        options.bit_depth = depths[index];
        auto prepared = prepare(options, index & 1);
        load_frame(prepared, false);
        std::string name = "frame " + std::to_string(index) + ", " + std::to_string(depths[index]) + "-bit";
        host.steps.push_back(start_frame(prepared, name));
        host.steps.push_back(finish_frame(40'000'000));

        // read the descriptor back, bit depth and region
        uint32_t info = prepared->stream.desc.info_word();
        host.steps.push_back(expect_register(REG_FRAME_INFO, 0x101, info, 1'000'000, name + " descriptor"));
    }
}

// one event of a trace dump
struct TraceEvent {
    uint32_t cycle = 0;
    uint32_t code = 0;
    uint32_t lane = 0;
    uint32_t block = 0;
};

// Send TRACE_DUMP and collect its packets up to the first with fewer than 512 events.
Step dump_trace(std::shared_ptr<std::vector<TraceEvent>> events, uint64_t limit_ns)
{
    auto start = std::make_shared<uint64_t>(0);
    auto packets = std::make_shared<int>(0);
    return [=](uint64_t now) {
        if (*start == 0) {
            *start = now;
            host.send({OP_TRACE_DUMP});
        }
        Packet packet;
        while (host.take_control(PACKET_TRACE, [](const Packet&) { return true; }, &packet)) {
            (*packets)++;
            if (packet.payload.size() % 2 != 0 || packet.payload.size() > TRACE_PACKET_WORDS) {
                host.fail("trace dump: packet " + std::to_string(*packets) + " has " + std::to_string(packet.payload.size()) + " words");
                return true;
            }
            for (size_t i = 0; i < packet.payload.size(); i += 2) {
                uint32_t word = packet.payload[i + 1];
                events->push_back({packet.payload[i], word >> 28, (word >> 26) & 3, word & 0xFFFFFF});
            }
            if (packet.payload.size() < TRACE_PACKET_WORDS) {
                std::printf("host: trace dump: %zu events in %d packets\n", events->size(), *packets);
                return true;
            }
        }
        if (now - *start > limit_ns) {
            host.fail("trace dump: no last TRACE packet after " + std::to_string(limit_ns) + " ns");
            return true;
        }
        return false;
    };
}

// blocks that a lane of the model predicts, in order
std::vector<uint32_t> model_blocks(const LaneOutput& lane)
{
    std::vector<uint32_t> blocks;
    for (const PacketInfo& info : lane.packets)
        if (blocks.empty() || blocks.back() != uint32_t(info.block))
            blocks.push_back(uint32_t(info.block));
    return blocks;
}

struct TraceRule {
    bool triggered = true;     // a register trigger must be found
    uint32_t trigger_code = 0;
    uint32_t trigger_lane = 0;
    uint32_t trigger_block = 0;
    uint32_t post_count = 0;
    bool whole_frame = false;  // the dump holds the whole frame
};

// Check a dump of one frame recorded from before its start.
void check_trace(const std::vector<TraceEvent>& events, const FrameResult& expected, const TraceRule& rule,
                 const std::string& what)
{
    host.checks++;
    int failures = host.failures;
    size_t losses = std::count_if(events.begin(), events.end(), [](const TraceEvent& e) { return e.code == 15; });

    // check stamps, codes and lanes
    for (size_t i = 0; i < events.size(); i++) {
        const TraceEvent& e = events[i];
        if (i > 0 && e.cycle < events[i - 1].cycle) {
            host.fail(what + ": event " + std::to_string(i) + " stamp " + std::to_string(e.cycle) + " after " +
                      std::to_string(events[i - 1].cycle));
            break;
        }
        bool valid = e.code == 15 ? e.lane == 3
                   : e.code == 1 ? e.lane <= 2
                   : e.code == 3 ? e.lane == 2
                   : (e.code == 2 || e.code == 4 || e.code == 5) ? e.lane <= 1
                   : e.code == 6 ? e.lane <= 2
                   : false;
        if (!valid) {
            host.fail(what + ": event " + std::to_string(i) + " has code " + std::to_string(e.code) + " on lane " +
                      std::to_string(e.lane));
            break;
        }
    }

    // find the trigger and count the events after it
    if (rule.triggered) {
        size_t at = events.size();
        for (size_t i = 0; i < events.size() && at == events.size(); i++)
            if (events[i].code == rule.trigger_code && events[i].block == rule.trigger_block &&
                (rule.trigger_lane == 3 || events[i].lane == rule.trigger_lane))
                at = i;
        // A frame that ends before TRACE_CONTROL more events leaves fewer, and
        // then the dump must reach the end of the last block of both lanes.
        size_t after = at == events.size() ? 0 : events.size() - at - 1;

        // A lane can end its frame before the trigger, and its last block
        // end can be among the events that a loss event stands for.
        uint64_t lost_in_dump = 0;
        for (const TraceEvent& e : events)
            if (e.code == 15)
                lost_in_dump += e.block;
        uint64_t unseen = 0;
        for (uint32_t lane = 0; lane < 2 && at < events.size(); lane++) {
            std::vector<uint32_t> blocks = model_blocks(expected.lane[lane]);
            if (blocks.empty())
                continue;
            bool seen = false;
            for (size_t i = 0; i < events.size() && !seen; i++)
                seen = events[i].code == 2 && events[i].lane == lane && events[i].block == blocks.back();
            unseen += seen ? 0 : 1;
        }
        bool frame_ended = unseen <= lost_in_dump;
        if (at == events.size())
            host.fail(what + ": the trigger event is not in the dump");
        else if (after > rule.post_count || (after < rule.post_count && !frame_ended))
            host.fail(what + ": " + std::to_string(after) + " events after the trigger, TRACE_CONTROL is " +
                      std::to_string(rule.post_count) + (frame_ended ? "" : ", and the frame had not ended"));
        else if (after < rule.post_count)
            std::printf("host: %s: trigger at event %zu, %zu events after it to the end of the frame (TRACE_CONTROL %u)\n",
                        what.c_str(), at, after, rule.post_count);
        else
            std::printf("host: %s: trigger at event %zu, %u events after it\n", what.c_str(), at, rule.post_count);
    }

    // Block starts and ends of each lane follow the model's blocks of that lane.
    // A dump with no wrap holds every event from the frame start, less those
    // that loss events stand for.
    bool complete = losses == 0;
    uint64_t lost_events = 0;
    for (const TraceEvent& e : events)
        if (e.code == 15)
            lost_events += e.block;
    if (events.size() >= TRACE_EVENTS)
        host.fail(what + ": the store wrapped, so the frame start is not in the dump");
    for (uint32_t lane = 0; lane < 2; lane++) {
        std::vector<uint32_t> wanted = model_blocks(expected.lane[lane]);
        for (uint32_t code = 1; code <= 2; code++) {
            std::vector<uint32_t> seen;
            for (const TraceEvent& e : events)
                if (e.lane == lane && e.code == code)
                    seen.push_back(e.block);
            bool prefix = seen.size() <= wanted.size() && std::equal(seen.begin(), seen.end(), wanted.begin());
            size_t matched = 0;
            for (size_t k = 0; k < wanted.size() && matched < seen.size(); k++)
                matched += wanted[k] == seen[matched];
            if (complete ? !prefix : matched != seen.size())
                host.fail(what + ": lane " + std::to_string(lane) + (code == 1 ? " block starts" : " block ends") +
                          " do not follow the model's blocks of the lane");
            // A block start or end can be among the events that a loss event stands for.
            size_t blocks = expected.lane[lane].blocks;
            if (rule.whole_frame && (complete ? seen.size() != blocks
                                              : seen.size() > blocks || blocks - seen.size() > lost_events))
                host.fail(what + ": lane " + std::to_string(lane) + " has " + std::to_string(seen.size()) +
                          (code == 1 ? " block starts" : " block ends") + ", the model predicts " +
                          std::to_string(expected.lane[lane].blocks) + " blocks");
            std::printf("host: %s: lane %u %s %zu of the model's %zu blocks\n", what.c_str(), lane,
                        code == 1 ? "starts" : "ends", seen.size(), wanted.size());
        }
    }

    // The front end numbers every block record from 0.
    uint32_t next = 0;
    for (const TraceEvent& e : events)
        if (e.lane == 2 && e.code == 1) {
            if (complete ? e.block != next : e.block < next) {
                host.fail(what + ": front end block start " + std::to_string(e.block) + " where " + std::to_string(next) +
                          " is due");
                break;
            }
            next = e.block + 1;
        }
    std::array<size_t, 16> per_code{};
    uint64_t lost = 0;
    for (const TraceEvent& e : events) {
        per_code[e.code]++;
        if (e.code == 15)
            lost += e.block;
    }
    std::printf("host: %s: events by code 1-6: %zu %zu %zu %zu %zu %zu, %zu loss events for %lu lost events\n", what.c_str(),
                per_code[1], per_code[2], per_code[3], per_code[4], per_code[5], per_code[6], per_code[15], (unsigned long)lost);
    if (!complete)
        std::printf("host: %s: with loss events the block starts and ends are checked as a subsequence\n", what.c_str());
    if (host.failures == failures)
        std::printf("host: %s: %zu events checked, front end reached block %u\n", what.c_str(), events.size(), next);
}

// Record a frame with a register trigger on a block end early in lane 0,
// then record a whole frame with a trigger that never matches.
void scenario_trace_dump()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 192, 64), 0);
    load_frame(prepared, false);
    std::vector<uint32_t> lane0 = model_blocks(prepared->expected.lane[0]);
    if (lane0.empty()) {
        host.fail("trace dump: lane 0 of the model predicts no block");
        return;
    }

    TraceRule rule;
    rule.trigger_code = 2;
    rule.trigger_lane = 0;
    rule.trigger_block = lane0[lane0.size() / 4];
    rule.post_count = 200;
    std::printf("host: trace trigger on the end of block %u of lane 0, %zu blocks in the lane\n", rule.trigger_block,
                lane0.size());
    host.steps.push_back(send(reg_write_packet(REG_TRACE_TRIGGER, (rule.trigger_block << 8) | (rule.trigger_lane << 4) | rule.trigger_code)));
    host.steps.push_back(send(reg_write_packet(REG_TRACE_CONTROL, rule.post_count)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_TRACE_ARM)));
    host.steps.push_back(expect_register(REG_STATUS, STATUS_TRACE_TRIGGERED, 0, 1'000'000, "armed, not triggered"));
    host.steps.push_back(start_frame(prepared, "triggered frame"));
    host.steps.push_back(finish_frame(40'000'000));
    host.steps.push_back(expect_register(REG_STATUS, STATUS_TRACE_TRIGGERED, STATUS_TRACE_TRIGGERED, 1'000'000, "triggered"));
    auto first = std::make_shared<std::vector<TraceEvent>>();
    host.steps.push_back(dump_trace(first, 5'000'000));
    host.steps.push_back([=](uint64_t) {
        check_trace(*first, prepared->expected, rule, "triggered dump");
        return true;
    });

    // re-arm with a trigger that the frame never reaches and dump while recording
    TraceRule whole;
    whole.triggered = false;
    whole.whole_frame = true;
    host.steps.push_back(send(reg_write_packet(REG_TRACE_TRIGGER, 0xFFFFFF00u | 0x31)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_TRACE_ARM)));
    host.steps.push_back(expect_register(REG_STATUS, STATUS_TRACE_TRIGGERED, 0, 1'000'000, "re-armed"));
    host.steps.push_back(start_frame(prepared, "whole frame"));
    host.steps.push_back(finish_frame(40'000'000));
    auto second = std::make_shared<std::vector<TraceEvent>>();
    host.steps.push_back(dump_trace(second, 5'000'000));
    host.steps.push_back([=](uint64_t) {
        check_trace(*second, prepared->expected, whole, "whole-frame dump");
        return true;
    });
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "access after the dumps"));
}

// The host stops reading in mid-frame, then reads slowly. The core must freeze
// in whole control cycles instead of stalling on out_ready, and the frame must
// still match.
void scenario_host_stall()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 192, 64), 0);
    load_frame(prepared, false);
    auto before = std::make_shared<int>(0);
    host.steps.push_back([=](uint64_t) {
        *before = host.frozen_cycles;
        return true;
    });
    host.steps.push_back(start_frame(prepared, "frame with a host stall"));
    host.steps.push_back(wait_lane_words(200, 20'000'000));
    host.steps.push_back(knob(KNOB_HOST_READ, 0));
    host.steps.push_back(wait_ns(400'000));
    host.steps.push_back(expect_running("host reads slowly", true));
    host.steps.push_back(knob(KNOB_HOST_READ, 3));
    host.steps.push_back(wait_ns(100'000));
    host.steps.push_back(expect_running("host resumes", true));
    host.steps.push_back(knob(KNOB_HOST_READ, 100));
    host.steps.push_back(finish_frame(40'000'000));
    host.steps.push_back([=](uint64_t) {
        int frozen = host.frozen_cycles - *before;
        host.checks++;
        std::printf("host: host stall: %d frozen core cycles, %d misaligned freezes, %d output stalls while the bridge waited on the host\n", frozen,
                    host.odd_freezes, host.output_stalls);
        // 400 us is 20,000 core cycles, most of which must be frozen
        if (frozen < 10'000)
            host.fail("host stall: only " + std::to_string(frozen) + " frozen core cycles");
        if (host.odd_freezes != 0)
            host.fail("host stall: " + std::to_string(host.odd_freezes) + " freezes off a control-cycle boundary or of an odd number of core cycles");
        if (host.output_stalls != 0)
            host.fail("host stall: a running core saw out_ready low in " + std::to_string(host.output_stalls) +
                      " cycles while the bridge waited on the host");
        return true;
    });
}

// Replay run: several frames with capture and trace armed

// the core bench's small stream, so that the replay bench can make it again
StreamOptions replay_options(uint64_t seed, int width, int height)
{
    StreamOptions options = small_options(seed, width, height);
    options.name = "small";
    return options;
}

int blocks_64x64(const Stream& stream)
{
    int count = 0;
    for (const Record& record : stream.records)
        if (record_kind(record) == KIND_INTER && ((record.word[0] >> 27) & 7) == 4 && ((record.word[0] >> 24) & 7) == 4)
            count++;
    return count;
}

// Mask of the lanes whose superblocks hold a 64x64 block, lane = superblock & 1
int lanes_64x64(const Stream& stream)
{
    int superblock = -1;
    int lanes = 0;
    for (const Record& record : stream.records) {
        if (record_kind(record) == KIND_HEADER)
            superblock++;
        else if (record_kind(record) == KIND_INTER && ((record.word[0] >> 27) & 7) == 4 && ((record.word[0] >> 24) & 7) == 4)
            lanes |= 1 << (superblock & 1);
    }
    return lanes;
}

// Find the first seed from `from` with the given parity whose stream has a
// 64x64 block, if asked, on both lanes if asked, and uses none of the slots
// in `avoid`.
uint64_t replay_seed(uint64_t from, int parity, bool big_block, const std::array<bool, NUM_SLOTS>& avoid, int width,
                     int height, bool both_lanes = false)
{
    for (uint64_t seed = from; seed < from + 4000; seed++) {
        if (int(seed & 1) != parity)
            continue;
        Stream stream = generate_stream(replay_options(seed, width, height));
        bool clear = true;
        for (int ref = 1; ref <= 7; ref++)
            clear = clear && !avoid[stream.desc.slot[ref]];
        bool big = blocks_64x64(stream) > 0 && (!both_lanes || lanes_64x64(stream) == 3);
        if (clear && (!big_block || big))
            return seed;
    }
    host.fail("replay run: no seed from " + std::to_string(from) + " gives the frame it needs");
    return from;
}

std::string run_folder()
{
    const char* match = Verilated::commandArgsPlusMatch("rundir=");
    std::string argument = match ? match : "";
    return argument.size() > 8 ? argument.substr(8) : "";
}

// Write the decoded capture, one frame line and then its events in cycle order.
void write_capture_file(const std::string& path)
{
    std::ofstream file(path);
    if (!file) {
        host.fail("replay run: cannot write " + path);
        return;
    }
    host.checks++;
    if (host.capture_frames.size() != host.capture_starts.size())
        host.fail("replay run: the capture holds " + std::to_string(host.capture_frames.size()) + " frames, the host started " +
                  std::to_string(host.capture_starts.size()));
    for (size_t index = 0; index < host.capture_frames.size() && index < host.capture_starts.size(); index++) {
        CaptureFrame& frame = host.capture_frames[index];
        const CaptureStart& start = host.capture_starts[index];
        for (int stream = 0; stream < 2; stream++)
            if (frame.number[size_t(stream)] != int(start.number & 0xFF))
                host.fail("replay run: capture stream " + std::to_string(stream) + " frame " + std::to_string(index) +
                          " has number " + std::to_string(frame.number[size_t(stream)]) + ", the host started " +
                          std::to_string(start.number));
        file << "frame " << start.number << " " << start.stream << " " << start.seed << " " << start.width << " "
             << start.height << "\n";

        // Both streams record an abort or a core reset, and the file holds it once.
        std::sort(frame.lines.begin(), frame.lines.end());
        std::map<std::string, int> shared;
        for (const CaptureLine& line : frame.lines)
            if (line.key == 2)
                shared[line.text]++;
        for (auto& [text, count] : shared)
            if (count != 2)
                host.fail("replay run: frame " + std::to_string(start.number) + " '" + text + "' is in " +
                          std::to_string(count) + " of the 2 streams");
        for (size_t i = 0; i < frame.lines.size(); i++)
            if (frame.lines[i].key != 2 || i == 0 || frame.lines[i].text != frame.lines[i - 1].text)
                file << frame.lines[i].text << "\n";
    }
    for (int stream = 0; stream < 2; stream++)
        if (!host.capture[size_t(stream)].closing.empty())
            file << host.capture[size_t(stream)].closing << " " << stream << "\n";
    std::printf("host: replay run: wrote %s, %zu frames\n", path.c_str(), host.capture_frames.size());
}

// Split a dump at every frame start, where the stamp goes back, and write one
// line per event with the number of its frame.
void write_trace_file(const std::string& path, const std::vector<TraceEvent>& events)
{
    std::ofstream file(path);
    if (!file) {
        host.fail("replay run: cannot write " + path);
        return;
    }
    host.checks++;
    size_t frame = 0;
    std::vector<size_t> per_frame(1, 0);
    for (size_t i = 0; i < events.size(); i++) {
        if (i > 0 && events[i].cycle < events[i - 1].cycle) {
            frame++;
            per_frame.push_back(0);
        }
        per_frame.back()++;
        if (frame >= host.capture_starts.size()) {
            host.fail("replay run: the trace holds more frames than the host started");
            return;
        }
        file << host.capture_starts[frame].number << " " << events[i].cycle << " " << events[i].code << " "
             << events[i].lane << " " << events[i].block << "\n";
    }
    if (frame + 1 != host.capture_starts.size())
        host.fail("replay run: the trace holds " + std::to_string(frame + 1) + " frames, the host started " +
                  std::to_string(host.capture_starts.size()));
    std::string counts;
    for (size_t count : per_frame)
        counts += " " + std::to_string(count);
    std::printf("host: replay run: wrote %s, %zu events in %zu frames:%s\n", path.c_str(), events.size(), frame + 1, counts.c_str());
}

// Print the capture's share of the host link for every frame.
void report_capture()
{
    size_t total_words = 0;
    for (size_t index = 0; index < host.capture_frames.size(); index++) {
        const CaptureFrame& frame = host.capture_frames[index];
        size_t entries = frame.entries[0] + frame.entries[1];
        // a packet of n entries takes n + 1 words, shared out over its entries
        double words = 0;
        for (size_t stream = 0; stream < 2; stream++)
            if (frame.entries[stream] > 0)
                words += double(frame.entries[stream]) * (1.0 + 1.0 / (double(frame.packet_words[stream]) / double(frame.entries[stream]) - 1.0));
        total_words += entries;
        std::printf("host: replay run: capture frame %zu (number %d): %zu and %zu entries, about %.0f bytes with headers\n", index,
                    frame.number[0], frame.entries[0], frame.entries[1], 4.0 * words);
    }
    std::printf("host: replay run: %zu CAPTURE packets, %zu entries, %zu and %zu stamps\n", host.capture_packets,
                host.capture[0].entries + host.capture[1].entries, host.capture[0].stamps, host.capture[1].stamps);
}

void scenario_replay_run()
{
    std::string folder = run_folder();
    if (folder.empty()) {
        host.fail("replay run: no +rundir= for capture.txt and trace.txt");
        return;
    }
    // Sizes keep the whole run inside the trace store. The first frame is the
    // widest and has a 64x64 block on each lane, so that one lane fills its
    // 1,024-word output FIFO and stalls while the bridge forwards the other
    // lane's 2,048-word luma packet.
    constexpr int WIDE = 128;
    constexpr int NARROW = 96;
    constexpr int CUT = 64;
    constexpr int HEIGHT = 64;
    constexpr uint32_t ARMED = CONTROL_TABLES_DONE | CONTROL_TRACE_ARM | CONTROL_CAPTURE_ARM;

    // The drift changes with the seed, +150 and -120 ppm for seed 1.
    int usb_ppm = int((host.seed * 150) % 301);
    int core_ppm = -int((host.seed * 120) % 241);
    std::printf("host: replay run: bridge clock %+d ppm, core clock %+d ppm\n", usb_ppm, core_ppm);
    host.steps.push_back(knob(KNOB_USB_DRIFT, usb_ppm));
    host.steps.push_back(knob(KNOB_CORE_DRIFT, core_ppm));
    host.steps.push_back(send(sync_packet()));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "ID"));
    host.steps.push_back(send(table_packets(host.tables)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)));

    // Frames 0 and 1 have 64x64 blocks, and frame 1 loads while frame 0 runs.
    std::array<bool, NUM_SLOTS> none{};
    uint64_t first_seed = replay_seed(host.seed * 100, 0, true, none, WIDE, HEIGHT, true);
    auto first = prepare(replay_options(first_seed, WIDE, HEIGHT), int(first_seed & 1));
    std::array<bool, NUM_SLOTS> first_slots{};
    for (int ref = 1; ref <= 7; ref++)
        first_slots[first->stream.desc.slot[ref]] = true;
    uint64_t second_seed = replay_seed(first_seed + 1, 1, true, first_slots, NARROW, HEIGHT);
    uint64_t third_seed = replay_seed(second_seed + 1, 0, false, none, CUT, HEIGHT);
    uint64_t fourth_seed = replay_seed(third_seed + 1, 1, true, none, NARROW, HEIGHT);
    std::printf("host: replay run: seeds %lu, %lu, %lu, %lu, %d, %d and %d blocks of 64x64\n", (unsigned long)first_seed,
                (unsigned long)second_seed, (unsigned long)third_seed, (unsigned long)fourth_seed, blocks_64x64(first->stream),
                blocks_64x64(generate_stream(replay_options(second_seed, NARROW, HEIGHT))),
                blocks_64x64(generate_stream(replay_options(fourth_seed, NARROW, HEIGHT))));
    load_frame(first, false);

    // arm the trace with a trigger that never matches, and the capture
    host.steps.push_back(send(reg_write_packet(REG_TRACE_TRIGGER, 0xFFFFFF00u | 0x31)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, ARMED)));
    host.steps.push_back([](uint64_t) {
        host.capture_armed = true;
        return true;
    });
    host.steps.push_back(expect_register(REG_STATUS, STATUS_CAPTURE_RUNNING, STATUS_CAPTURE_RUNNING, 1'000'000, "capture armed"));

    // frame 0 with device-side gaps, frame 1 loading meanwhile
    host.steps.push_back(knob(KNOB_TXE_GAPS, 30));
    host.steps.push_back(start_frame(first, "replay frame 0"));
    auto second = prepare(replay_options(second_seed, NARROW, HEIGHT), int(second_seed & 1), first_slots);
    load_frame(second, false, true);
    host.steps.push_back(finish_frame(40'000'000));

    // frame 1 with a host that stops reading for a while
    host.steps.push_back(knob(KNOB_TXE_GAPS, 0));
    host.steps.push_back(start_frame(second, "replay frame 1"));
    host.steps.push_back(wait_lane_words(300, 20'000'000));
    host.steps.push_back(knob(KNOB_HOST_READ, 0));
    host.steps.push_back(wait_ns(200'000));
    host.steps.push_back(knob(KNOB_HOST_READ, 5));
    host.steps.push_back(wait_ns(50'000));
    host.steps.push_back(knob(KNOB_HOST_READ, 100));
    host.steps.push_back(finish_frame(40'000'000));

    // frame 2 aborted, then run again and cut by a core reset
    auto third = prepare(replay_options(third_seed, CUT, HEIGHT), int(third_seed & 1));
    load_frame(third, false);
    host.steps.push_back(start_frame(third, "replay frame 2 aborted", EXPECT_CUT));
    host.steps.push_back(wait_lane_words(20, 20'000'000));
    host.steps.push_back(send(abort_packet()));
    host.steps.push_back(finish_frame(20'000'000));
    // The aborted EOF packets come before the core reset ends, and a start before then is rejected.
    host.steps.push_back(wait_ns(100'000));
    host.steps.push_back(expect_register(REG_STATUS, 0x12, 0, 1'000'000, "core out of reset after the abort"));
    host.steps.push_back(start_frame(third, "replay frame 2 reset", EXPECT_CUT));
    host.steps.push_back(wait_lane_words(40, 20'000'000));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, ARMED | CONTROL_CORE_RESET)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, ARMED)));
    host.steps.push_back(finish_frame(20'000'000));
    host.steps.push_back(wait_ns(100'000));
    host.steps.push_back(expect_register(REG_STATUS, 0x12, 0, 1'000'000, "core out of reset after the core reset"));

    // frame 3 after the resets, with a host that reads 40% of the time
    auto fourth = prepare(replay_options(fourth_seed, NARROW, HEIGHT), int(fourth_seed & 1));
    load_frame(fourth, false);
    host.steps.push_back(knob(KNOB_HOST_READ, 40));
    host.steps.push_back(start_frame(fourth, "replay frame 3"));
    host.steps.push_back(finish_frame(40'000'000));
    host.steps.push_back(knob(KNOB_HOST_READ, 100));

    // disarm the capture and wait for END in both streams
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_TRACE_ARM)));
    auto start = std::make_shared<uint64_t>(0);
    host.steps.push_back([start](uint64_t now) {
        if (*start == 0)
            *start = now;
        bool closed = !host.capture[0].closing.empty() && !host.capture[1].closing.empty();
        if (!closed && now - *start < 5'000'000)
            return false;
        host.checks++;
        for (int stream = 0; stream < 2; stream++)
            if (host.capture[size_t(stream)].closing != "end")
                host.fail("replay run: capture stream " + std::to_string(stream) + " ends with '" +
                          host.capture[size_t(stream)].closing + "', not END");
        host.capture_armed = false;
        return true;
    });
    host.steps.push_back(expect_register(REG_STATUS, STATUS_CAPTURE_RUNNING, 0, 1'000'000, "capture ended"));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_CAPTURE_OVERFLOW, 0, 1'000'000, "no capture record lost"));

    // dump the trace, which must hold the whole run
    auto events = std::make_shared<std::vector<TraceEvent>>();
    host.steps.push_back(dump_trace(events, 5'000'000));
    host.steps.push_back([events, folder](uint64_t) {
        host.checks++;
        if (events->size() >= TRACE_EVENTS)
            host.fail("replay run: the trace store is full with " + std::to_string(events->size()) + " events, so it may have wrapped");
        std::printf("host: replay run: the trace holds %zu of %zu events\n", events->size(), TRACE_EVENTS);
        std::error_code error;
        std::filesystem::create_directories(folder, error);
        write_capture_file(folder + "/capture.txt");

        // The run must have stalled a lane while the bridge waited on the other.
        host.checks++;
        int changes = 0;
        for (const CaptureFrame& frame : host.capture_frames)
            for (const CaptureLine& line : frame.lines)
                changes += line.text.rfind("ready ", 0) == 0 && line.cycle > 0;
        std::printf("host: replay run: %d out_ready changes in the capture\n", changes);
        if (changes == 0)
            host.fail("replay run: no out_ready change in the capture, so no lane stalled while the bridge waited");

        // every burst seen at the core port while the capture recorded is in the file
        host.checks++;
        for (int channel = 0; channel < 2; channel++) {
            int decoded = 0;
            for (const CaptureFrame& frame : host.capture_frames)
                for (const CaptureLine& line : frame.lines)
                    decoded += line.text.rfind("burst " + std::to_string(channel) + " ", 0) == 0;
            std::printf("host: replay run: channel %d, %d bursts at the core port, %d in the capture\n", channel,
                        host.port_bursts[size_t(channel)], decoded);
            if (decoded != host.port_bursts[size_t(channel)])
                host.fail("replay run: channel " + std::to_string(channel) + " has " + std::to_string(decoded) +
                          " bursts in the capture and " + std::to_string(host.port_bursts[size_t(channel)]) + " at the core port");
        }
        write_trace_file(folder + "/trace.txt", *events);
        report_capture();
        return true;
    });
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "access after the replay run"));
}

}  // namespace

#include "rates_scenario.h"
#include "board_scenario.h"
#include "collision_scenario.h"

// DPI entry points

extern "C" int tb_setup(const char* scenario, int seed)
{
    host.scenario = scenario;
    host.seed = uint64_t(seed);
    std::printf("host: scenario %s, seed %d\n", scenario, seed);
    std::string name = scenario;
    if (name == "frames")
        scenario_frames();
    else if (name == "fence_after_load")
        scenario_fence_after_load();
    else if (name == "core_reset_reads")
        scenario_core_reset({1}, "core reset with reads queued", EXPECT_ABORT);
    else if (name == "core_reset_mid_packet")
        // Cuts spread over the frame find the OBMC banks in different states, and
        // a bank that a reset leaves closing or full would stall the next frame.
        scenario_core_reset({40, 160, 400, 900}, "core reset in mid-packet", EXPECT_ABORT_PADDED);
    else if (name == "channel_reset_reads_a")
        scenario_channel_reset_reads(0);
    else if (name == "channel_reset_reads_b")
        scenario_channel_reset_reads(1);
    else if (name == "channel_reset_load")
        scenario_channel_reset_load();
    else if (name == "host_clock_stop")
        scenario_host_clock_stop();
    else if (name == "load_claim")
        scenario_load_claim();
    else if (name == "load_during_frame")
        scenario_load_during_frame();
    else if (name == "back_to_back")
        scenario_back_to_back();
    else if (name == "bit_depth_switch")
        scenario_bit_depth_switch();
    else if (name == "trace_dump")
        scenario_trace_dump();
    else if (name == "host_stall")
        scenario_host_stall();
    else if (name == "replay_run")
        scenario_replay_run();
    else if (name == "load_tag_reuse")
        scenario_load_tag_reuse();
    else if (name == "channel_reset_load_tags")
        scenario_channel_reset_load_tags();
    else if (name == "host_restart_mid_burst")
        scenario_host_restart_mid_burst();
    else if (name == "load_out_of_range")
        scenario_load_out_of_range();
    else if (name == "abort_load_fences")
        scenario_abort_load_fences();
    else if (name == "netlist_frame")
        scenario_netlist_frame();
    else if (name == "host_pause_load")
        scenario_host_pause_load();
    else if (name == "start_after_core_reset")
        scenario_start_after_core_reset();
    else if (name == "core_reset_in_start_wait")
        scenario_core_reset_in_start_wait();
    else if (name == "load_held_channel")
        scenario_load_held_channel();
    else if (name == "load_after_short_channel_reset")
        scenario_load_after_short_channel_reset();
    else if (name == "capture_link_loss_end")
        scenario_capture_link_loss_end();
    else if (name == "capture_burst_records")
        scenario_capture_burst_records();
    else if (name.rfind("rates/", 0) == 0) {
        // rates/STREAM/FRAMES, with /capture to arm the replay capture
        size_t slash = name.find('/', 6);
        rates.stream = name.substr(6, slash == std::string::npos ? std::string::npos : slash - 6);
        if (slash != std::string::npos)
            rates.frames = std::atoi(name.c_str() + slash + 1);
        rates.capture = name.size() > 8 && name.compare(name.size() - 8, 8, "/capture") == 0;
        if (rates.frames < 1) {
            std::printf("host: FAIL bad frame count in %s\n", scenario);
            return 0;
        }
        scenario_rates();
    }
    else {
        std::printf("host: FAIL unknown scenario %s\n", scenario);
        return 0;
    }
    return 1;
}

// Called while the chip holds a full queue of host words, so that the
// steps keep time when the device stops taking words.
extern "C" void tb_host_poll(long long now_ps)
{
    uint64_t now = uint64_t(now_ps / 1000);
    while (!host.steps.empty() && host.steps.front()(now))
        host.steps.pop_front();
    if (host.steps.empty() && host.outgoing.empty() && !host.done) {
        host.done = true;
        std::printf("host: scenario finished, %d checks\n", host.checks);
    }
}

// Called every bridge clock: returns 1 with a word to send, 0 when none.
extern "C" int tb_host_word(long long now_ps, unsigned int* word)
{
    tb_host_poll(now_ps);
    if (host.outgoing.empty())
        return 0;
    *word = host.outgoing.front();
    host.outgoing.pop_front();
    return 1;
}

extern "C" int tb_knob(int* kind, int* value)
{
    if (host.knobs.empty())
        return 0;
    *kind = host.knobs.front().first;
    *value = host.knobs.front().second;
    host.knobs.pop_front();
    return 1;
}

extern "C" void tb_device_word(unsigned int word)
{
    host.incoming.push_back(word);
    host.parse();
}

// 0 running, 1 passed, 2 failed
extern "C" int tb_status()
{
    if (!host.done)
        return 0;
    return host.failures || host.checks == 0 ? 2 : 1;
}

extern "C" void tb_probe(int frozen_cycles, int odd_freezes, int output_stalls)
{
    host.frozen_cycles = frozen_cycles;
    host.odd_freezes = odd_freezes;
    host.output_stalls = output_stalls;
}

extern "C" void tb_capture_probe(int bursts_a, int bursts_b)
{
    host.port_bursts = {bursts_a, bursts_b};
}

extern "C" void tb_load_probe(int stale_fences)
{
    host.stale_fences = stale_fences;
}

extern "C" void tb_report(int model_errors)
{
    if (model_errors)
        host.fail(std::to_string(model_errors) + " errors reported by the SDRAM and bridge models and the read check");
    std::printf("host: %s, %d checks, %d failures\n", host.scenario.c_str(), host.checks, host.failures);
}
