// Collision scenarios

constexpr uint32_t REG_SLOT_IN_USE = 0x0006;
constexpr uint32_t STATUS_FRAME_RUNNING = 1u << 1;
constexpr uint32_t STATUS_RELOAD_NEEDED = 1u << 2;
constexpr uint32_t STATUS_CHANNEL_A_IN_RESET = 1u << 5;
constexpr uint32_t STATUS_CORE_READY = 1u << 9;
constexpr int LOAD_REFUSED_CHANNEL_HELD = 0x04;
constexpr uint64_t STREAM_BOUND_NS = 50'000;

// End the scenario after a failure that leaves the packet stream stopped, so
// that the run ends here instead of at the simulation limit.
Step stop_after_failure(const std::string& what)
{
    return [what](uint64_t) {
        if (host.failures == 0)
            return true;
        std::printf("host: %s: stopping the scenario after the failure above\n", what.c_str());
        host.steps.erase(host.steps.begin() + 1, host.steps.end());
        host.outgoing.clear();
        return true;
    };
}

// Read a register until it holds the value.
Step poll_register(uint32_t address, uint32_t mask, uint32_t value, uint64_t limit_ns, const std::string& what)
{
    auto start = std::make_shared<uint64_t>(0);
    auto asked = std::make_shared<bool>(false);
    auto last = std::make_shared<uint32_t>(0);
    return [=](uint64_t now) {
        if (*start == 0)
            *start = now;
        if (!*asked) {
            host.send(reg_read_packet(uint16_t(address)));
            *asked = true;
        }
        Packet packet;
        if (host.take_control(PACKET_REG_DATA, [&](const Packet& p) { return p.payload.size() == 2 && p.payload[0] == address; }, &packet)) {
            *asked = false;
            *last = packet.payload[1];
            if ((*last & mask) == value) {
                host.checks++;
                std::printf("host: %s: register 0x%04x = %s after %lu ns\n", what.c_str(), address, Host::hex(*last).c_str(),
                            (unsigned long)(now - *start));
                return true;
            }
        }
        if (now - *start > limit_ns) {
            host.checks++;
            host.fail(what + ": register " + Host::hex(address) + " still reads " + Host::hex(*last) + " after " +
                      std::to_string(limit_ns) + " ns");
            return true;
        }
        return false;
    };
}

// Both lanes of the last frame must end with an aborted EOF of status 0x0002.
Step expect_aborted_eof(const std::string& what)
{
    return [what](uint64_t) {
        host.checks++;
        const Frame& frame = *host.frames.back();
        for (int lane = 0; lane < 2; lane++) {
            if (frame.lanes[lane].empty() || frame.lanes[lane].back().type != PACKET_EOF) {
                host.fail(what + ": lane " + std::to_string(lane) + " sent no EOF");
                continue;
            }
            const DevicePacket& eof = frame.lanes[lane].back();
            uint32_t status = eof.payload.empty() ? 0xFFFF : eof.payload[0] >> 16;
            char text[8];
            std::snprintf(text, sizeof text, "0x%04x", status);
            if (!eof.aborted || status != 0x0002)
                host.fail(what + ": lane " + std::to_string(lane) + " EOF has status " + text +
                          (eof.aborted ? "" : " without the aborted bit") + ", an aborted EOF has 0x0002");
            else
                std::printf("host: %s: lane %d EOF aborted, status 0x0002\n", what.c_str(), lane);
        }
        return true;
    };
}

uint32_t frame_targets(const FrameDesc& desc)
{
    uint32_t targets = 1u << (16 + desc.region);
    for (int ref = 1; ref <= 7; ref++)
        targets |= 1u << desc.slot[ref];
    return targets;
}

// A FRAME_START right behind the write that clears CONTROL.core_reset is
// accepted while the core still starts up, and runs once it is ready. A start
// while the bit is still set is rejected.
void scenario_start_after_core_reset()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(prepared, false);
    uint32_t targets = frame_targets(prepared->stream.desc);

    // clear the reset with the start behind it in one run of host words
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_CORE_RESET)));
    host.steps.push_back(wait_ns(2'000));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)));
    host.steps.push_back(start_frame(prepared, "start behind the clearing write"));
    host.steps.push_back(expect_register(REG_STATUS, STATUS_FRAME_RUNNING | STATUS_CORE_READY, STATUS_FRAME_RUNNING,
                                         1'000'000, "start taken before the core is ready"));
    host.steps.push_back(expect_register(REG_SLOT_IN_USE, 0x301FF, targets, 1'000'000, "targets in use at the start"));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_START_REJECTED, 0, 1'000'000, "start not rejected"));
    host.steps.push_back(finish_frame(4'000'000));

    // start while the reset is still held
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_START_REJECTED)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_CORE_RESET)));
    host.steps.push_back(wait_ns(2'000));
    host.steps.push_back(start_frame(prepared, "start while the core is held in reset", EXPECT_NOTHING));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_START_REJECTED, ERROR_START_REJECTED, 1'000'000,
                                         "start while held rejected"));
    host.steps.push_back(expect_register(REG_STATUS, STATUS_FRAME_RUNNING, 0, 1'000'000, "no frame while held"));
    host.steps.push_back([](uint64_t) {
        host.running = nullptr;
        return true;
    });

    // A lane packet of the rejected start would now arrive outside a frame.
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)));
    host.steps.push_back(wait_ns(100'000));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_START_REJECTED)));
    host.steps.push_back(start_frame(prepared, "frame after the held start"));
    host.steps.push_back(finish_frame(4'000'000));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_START_REJECTED, 0, 1'000'000, "later start not rejected"));
}

// CONTROL.core_reset is set and cleared while an accepted start waits for
// core_ready. The frame must end aborted on both lanes once it has started.
void scenario_core_reset_in_start_wait()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    load_frame(prepared, false);

    // Each round comes after an odd number of starts, so that the start-up
    // takes 2,048 cycles (41 us) and holds the 20 us pulse.
    host.steps.push_back(start_frame(prepared, "first frame"));
    host.steps.push_back(finish_frame(4'000'000));
    for (uint64_t hold : {1'000, 5'000, 20'000}) {
        std::string name = "core reset held " + std::to_string(hold / 1000) + " us in the wait";
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_CORE_RESET)));
        host.steps.push_back(wait_ns(2'000));
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)));
        host.steps.push_back(wait_ns(3'000));
        host.steps.push_back(start_frame(prepared, name, EXPECT_ABORT));
        host.steps.push_back(expect_register(REG_STATUS, STATUS_FRAME_RUNNING | STATUS_CORE_READY, STATUS_FRAME_RUNNING,
                                             1'000'000, name + ", start accepted and waiting"));
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_CORE_RESET)));
        host.steps.push_back(wait_ns(hold));
        host.steps.push_back(expect_register(REG_STATUS, STATUS_CORE_READY, 0, 1'000'000, name + ", still in the wait"));
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)));
        host.steps.push_back(finish_frame(4'000'000));
        host.steps.push_back(expect_aborted_eof(name));

        // wait for the core before the next start, which must match
        host.steps.push_back(poll_register(REG_STATUS, STATUS_FRAME_RUNNING | STATUS_CORE_READY, STATUS_CORE_READY, 500'000,
                                           name + ", core ready again"));
        host.steps.push_back(start_frame(prepared, name + ", next frame"));
        host.steps.push_back(finish_frame(4'000'000));
    }
}

// Load the refused and the cancelled case into one channel held in reset,
// then load the slot whole.
void held_channel_loads(int channel, int slot, const std::vector<Burst>& bursts)
{
    std::string name = std::string("channel ") + char('A' + channel);
    uint32_t reset = CONTROL_CHANNEL_A_RESET << channel;
    uint32_t in_reset = STATUS_CHANNEL_A_IN_RESET << channel;
    std::vector<Burst> on_channel;
    for (const Burst& burst : bursts)
        if (burst.channel == channel)
            on_channel.push_back(burst);
    std::vector<Burst> two(on_channel.begin(), on_channel.begin() + 2);
    std::vector<Burst> sixteen(on_channel.begin(), on_channel.begin() + 16);

    // claim while the channel is held, writes and the release behind it
    std::vector<uint32_t> behind = mem_write_packets(two);
    for (const auto& packet : {load_end_packet(), reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)})
        behind.insert(behind.end(), packet.begin(), packet.end());
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_WRITE_WITHOUT_CLAIM)));
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | reset)));
    host.steps.push_back(wait_ns(2'000));
    host.steps.push_back(send(load_begin_packet(false, slot)));
    host.steps.push_back(expect_claim(false, slot, LOAD_REFUSED_CHANNEL_HELD, nullptr, 200'000, name + " held, claim"));
    host.steps.push_back(send(behind));
    host.steps.push_back(expect_register(REG_CONTROL, 0x3F, CONTROL_TABLES_DONE, STREAM_BOUND_NS, name + " held, release taken"));
    host.steps.push_back(stop_after_failure(name + " held"));
    host.steps.push_back(expect_register(REG_ERROR, ERROR_WRITE_WITHOUT_CLAIM, ERROR_WRITE_WITHOUT_CLAIM, 1'000'000,
                                         name + " held, refused writes counted"));
    host.steps.push_back([=](uint64_t) {
        host.checks++;
        if (host.take_control(PACKET_LOAD_ACK, [&](const Packet& p) { return ack_for(p, false, slot); }))
            host.fail(name + " held: a LOAD_ACK followed the refused claim");
        return true;
    });
    host.steps.push_back(poll_register(REG_STATUS, in_reset, 0, STREAM_BOUND_NS, name + " held, channel back"));
    load(false, slot, bursts, name + " held, reload");

    // reset the channel under a granted load, with its bursts and the release behind
    LoadNumber number = new_load();
    std::vector<uint32_t> cut = reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | reset);
    for (const auto& packet : {mem_write_packets(sixteen), load_end_packet(), reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)})
        cut.insert(cut.end(), packet.begin(), packet.end());
    host.steps.push_back(send(load_begin_packet(false, slot)));
    host.steps.push_back(expect_claim(false, slot, 0x00, number, 200'000, name + " cut, claim"));
    host.steps.push_back(send(cut));
    host.steps.push_back(expect_end(false, slot, number, 0x11, 1'000'000, name + " cut, load cancelled"));
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, STREAM_BOUND_NS, name + " cut, stream moving"));
    host.steps.push_back(stop_after_failure(name + " cut"));
    host.steps.push_back(poll_register(REG_STATUS, in_reset, 0, STREAM_BOUND_NS, name + " cut, channel back"));
    load(false, slot, bursts, name + " cut, reload");
}

// A load that meets a channel held in reset must never stop the packet stream.
void scenario_load_held_channel()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    int slot = load_all_but_first(prepared);
    std::vector<Burst> bursts = pack_picture(host.slot_pictures[slot], slot);
    held_channel_loads(0, slot, bursts);
    held_channel_loads(1, slot, bursts);
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_WRITE_WITHOUT_CLAIM)));
    host.steps.push_back(start_frame(prepared, "frame on the reloaded slot"));
    host.steps.push_back(finish_frame(4'000'000));
}

// A channel reset that is set and cleared by two writes in one run of host
// words, with a whole load behind them. The load is granted after the write
// that started the reset, so nothing may cancel it: it must end with 0x10,
// the slot valid, and a frame on that slot must match the model, once for
// each channel.
void scenario_load_after_short_channel_reset()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 128, 64), 0);
    int slot = load_all_but_first(prepared);
    std::vector<Burst> bursts = pack_picture(host.slot_pictures[slot], slot);
    for (int channel = 0; channel < 2; channel++) {
        std::string name = std::string("channel ") + char('A' + channel) + " set and cleared";
        uint32_t reset = CONTROL_CHANNEL_A_RESET << channel;
        std::vector<uint32_t> words = reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | reset);
        for (const auto& packet : {reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE), load_packets(false, slot, bursts)})
            words.insert(words.end(), packet.begin(), packet.end());
        LoadNumber number = new_load();
        host.steps.push_back(send(words));
        host.steps.push_back(expect_claim(false, slot, 0x00, number, 200'000, name + ", claim"));
        host.steps.push_back(expect_end(false, slot, number, 0x10, 20'000'000, name + ", load"));
        host.steps.push_back(stop_after_failure(name));
        host.steps.push_back(expect_register(REG_SLOT_VALID, slot_bit(slot), slot_bit(slot), 1'000'000, name + ", slot valid"));
        host.steps.push_back(expect_register(REG_STATUS, STATUS_RELOAD_NEEDED | (STATUS_CHANNEL_A_IN_RESET << channel), 0,
                                             1'000'000, name + ", no reload needed, channel out of reset"));
        host.steps.push_back(start_frame(prepared, name + ", frame on the slot"));
        host.steps.push_back(finish_frame(4'000'000));
    }
}

// testbench probes at the SDRAM pins, the core port and the USB chip
struct PinProbe {
    std::array<int, 2> reads{};
    std::array<int, 2> error_bursts{};
    int pending_b = 0;  // reads taken at channel B's core port and not yet returned
    uint64_t host_words = 0;
};

PinProbe pins;

// The capture ends with a falling arm, and usb_clk stops for 4 us at a swept
// delay after the bridge takes that write. Each stream must end with exactly
// one closing entry within 100 us of the reconnection.
void scenario_capture_link_loss_end()
{
    register_setup();
    auto prepared = prepare(small_options(host.seed, 64, 64), 0);
    load_frame(prepared, false);
    std::vector<uint64_t> delays;
    for (uint64_t delay = 0; delay <= 6'500; delay += 500)
        delays.push_back(delay);
    delays.push_back(5'500);

    for (uint64_t delay : delays) {
        char label[64];
        std::snprintf(label, sizeof label, "stop %.1f us after the disarm", double(delay) / 1000.0);
        std::string name = label;

        // arm a fresh capture and run a frame
        host.steps.push_back(poll_register(REG_STATUS, STATUS_CAPTURE_RUNNING, 0, 500'000, name + ", capture idle"));
        host.steps.push_back([](uint64_t) {
            host.capture = {};
            host.capture_frames.clear();
            host.capture_starts.clear();
            host.capture_armed = true;
            return true;
        });
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE | CONTROL_CAPTURE_ARM)));
        host.steps.push_back(start_frame(prepared, name + ", frame"));
        host.steps.push_back(finish_frame(4'000'000));

        // disarm when the link is quiet, and time the stop from the bridge's last word of the write
        auto taken = std::make_shared<uint64_t>(0);
        auto reconnected = std::make_shared<uint64_t>(0);
        host.steps.push_back(drain());
        host.steps.push_back(wait_ns(2'000));
        host.steps.push_back([taken](uint64_t) {
            std::vector<uint32_t> disarm = reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE);
            *taken = pins.host_words + disarm.size();
            host.send(disarm);
            host.capture_armed = false;
            return true;
        });
        auto since = std::make_shared<uint64_t>(0);
        host.steps.push_back([=](uint64_t now) {
            if (*since == 0)
                *since = now;
            if (pins.host_words >= *taken)
                return true;
            if (now - *since > 100'000) {
                host.fail(name + ": the bridge did not take the disarm write");
                return true;
            }
            return false;
        });
        host.steps.push_back(wait_ns(delay));
        host.steps.push_back(knob(KNOB_USB_STOP, 4'000));
        host.steps.push_back(wait_ns(4'100));

        // reconnect and wait for the closing entries
        host.steps.push_back(new_session());
        host.steps.push_back([reconnected](uint64_t now) {
            *reconnected = now;
            for (CaptureStream& stream : host.capture) {
                stream.stamp_step = 0;
                stream.data_left = 0;
            }
            return true;
        });
        host.steps.push_back(send(sync_packet()));
        host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, name + ", access after the loss"));
        host.steps.push_back([=](uint64_t now) {
            bool closed = !host.capture[0].closing.empty() && !host.capture[1].closing.empty();
            if (!closed && now - *reconnected <= 100'000)
                return false;
            host.checks++;
            for (int stream = 0; stream < 2; stream++) {
                const std::string& closing = host.capture[size_t(stream)].closing;
                if (closing.empty())
                    host.fail(name + ": capture stream " + std::to_string(stream) +
                              " has no closing entry 100 us after the reconnection");
                else
                    std::printf("host: %s: capture stream %d closed with %s\n", name.c_str(), stream, closing.c_str());
            }
            return true;
        });

        // a second closing entry would fail the decoder
        host.steps.push_back(wait_ns(20'000));
        host.steps.push_back(expect_register(REG_ERROR, ERROR_LINK_LOST, ERROR_LINK_LOST, 1'000'000, name + ", loss recorded"));
        host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_LINK_LOST | ERROR_HOST_CLOCK_STOPPED)));
    }
}

// Frames whose superblocks alternate between one 64x64 block on lane 0 and
// many small blocks on lane 1, so that lane 1 stalls while the bridge sends
// lane 0's luma packets. Every burst must have its BURST record, the retired
// ones of a channel B flush with the error flag.
struct BurstCounts {
    std::array<int, 2> reads{};
    std::array<int, 2> port{};
    std::array<int, 2> errors{};
};

// Wait until channel B has the given number of reads in flight.
Step wait_pending_reads(int count, uint64_t limit_ns, const std::string& what)
{
    auto start = std::make_shared<uint64_t>(0);
    return [=](uint64_t now) {
        if (*start == 0)
            *start = now;
        if (pins.pending_b >= count)
            return true;
        if (now - *start > limit_ns) {
            host.fail(what + ": channel B never had " + std::to_string(count) + " reads in flight");
            return true;
        }
        return false;
    };
}

// A lane whose EOF reports a retired read carries zero words for it, and
// every other lane must match the model. Returns the number of retired lanes.
int check_flushed_frame(const std::string& name)
{
    const Frame& frame = *host.frames.back();
    int retired = 0;
    for (int lane = 0; lane < 2; lane++) {
        const DevicePacket& last = frame.lanes[lane].back();
        uint32_t status = last.type == PACKET_EOF && !last.payload.empty() ? last.payload[0] >> 16 : 0xFFFF;
        if (status & 1) {
            retired++;
            if (status & ~1u)
                host.fail(name + ": lane " + std::to_string(lane) + " EOF status has bits beyond the read error");
            std::printf("host: %s: lane %d ends with a retired read\n", name.c_str(), lane);
            continue;
        }
        Comparison result = compare_lane(frame.expected.lane[lane], frame.lanes[lane], lane);
        if (!result.match)
            host.fail(name + ": lane " + std::to_string(lane) + " has no retired read and " + result.message);
        else
            std::printf("host: %s: lane %d matches the model\n", name.c_str(), lane);
    }
    return retired;
}

void captured_frame(const std::shared_ptr<Prepared>& prepared, const std::string& name, uint64_t reset_ns,
                    std::shared_ptr<int> retired_bursts = nullptr)
{
    constexpr uint32_t ARMED = CONTROL_TABLES_DONE | CONTROL_CAPTURE_ARM;
    auto before = std::make_shared<BurstCounts>();

    // arm a fresh capture
    host.steps.push_back(poll_register(REG_STATUS, STATUS_CAPTURE_RUNNING, 0, 500'000, name + ", capture idle"));
    host.steps.push_back(send(reg_write_packet(REG_ERROR, ERROR_CAPTURE_OVERFLOW)));
    host.steps.push_back([before](uint64_t) {
        host.capture = {};
        host.capture_frames.clear();
        host.capture_starts.clear();
        host.capture_armed = true;
        *before = {pins.reads, host.port_bursts, pins.error_bursts};
        return true;
    });
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, ARMED)));

    // run the frame, with channel B held in reset in mid-frame if asked
    host.steps.push_back(start_frame(prepared, name, reset_ns != 0 ? EXPECT_NOTHING : EXPECT_MATCH));
    if (reset_ns != 0) {
        // reset while channel B has reads in flight, so that the flush retires some
        host.steps.push_back(wait_lane_words(8'000, 20'000'000));
        host.steps.push_back(wait_pending_reads(8, 200'000, name));
        host.steps.push_back(expect_running(name + ", channel B reset", true));
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, ARMED | CONTROL_CHANNEL_B_RESET)));
        host.steps.push_back(wait_ns(reset_ns));
        host.steps.push_back(send(reg_write_packet(REG_CONTROL, ARMED)));
    }
    host.steps.push_back(finish_frame(10'000'000));
    if (reset_ns != 0)
        host.steps.push_back([name](uint64_t) {
            host.checks++;
            check_flushed_frame(name);
            return true;
        });

    // disarm and wait for END in both streams
    host.steps.push_back(send(reg_write_packet(REG_CONTROL, CONTROL_TABLES_DONE)));
    auto start = std::make_shared<uint64_t>(0);
    host.steps.push_back([=](uint64_t now) {
        if (*start == 0)
            *start = now;
        bool closed = !host.capture[0].closing.empty() && !host.capture[1].closing.empty();
        if (!closed && now - *start < 2'000'000)
            return false;
        host.checks++;
        host.capture_armed = false;
        for (int stream = 0; stream < 2; stream++)
            if (host.capture[size_t(stream)].closing != "end")
                host.fail(name + ": capture stream " + std::to_string(stream) + " ends with '" +
                          host.capture[size_t(stream)].closing + "', not END");
        return true;
    });
    host.steps.push_back(expect_register(REG_ERROR, ERROR_CAPTURE_OVERFLOW, 0, 1'000'000, name + ", no capture record lost"));

    // compare the records of each stream with its channel's bursts
    host.steps.push_back([=](uint64_t) {
        host.checks++;
        for (int stream = 0; stream < 2; stream++) {
            size_t index = size_t(stream);
            std::string prefix = "burst " + std::to_string(stream) + " ";
            int records = 0, flagged = 0, changes = 0, flushes = 0;
            for (const CaptureFrame& frame : host.capture_frames)
                for (const CaptureLine& line : frame.lines) {
                    if (line.text.rfind(prefix, 0) == 0) {
                        records++;
                        flagged += line.text.compare(prefix.size(), 1, "1") == 0;
                    }
                    changes += line.text.rfind("ready " + std::to_string(stream) + " ", 0) == 0 && line.cycle > 0;
                    flushes += line.text.rfind("flush " + std::to_string(stream) + " ", 0) == 0;
                }
            int reads = pins.reads[index] - before->reads[index];
            int port = host.port_bursts[index] - before->port[index];
            int errors = pins.error_bursts[index] - before->errors[index];
            std::printf("host: %s: stream %d, %d BURST records (%d with the error flag), %d READ commands at the pins, "
                        "%d bursts at the core port (%d with an error beat), %d out_ready changes, %d flushes\n",
                        name.c_str(), stream, records, flagged, reads, port, errors, changes, flushes);
            std::string where = name + ": stream " + std::to_string(stream) + " has " + std::to_string(records) + " BURST records";
            if (records != port)
                host.fail(where + " for " + std::to_string(port) + " bursts at the core port");
            if (flagged != errors)
                host.fail(where + ", " + std::to_string(flagged) + " of them flagged, for " + std::to_string(errors) +
                          " bursts with an error beat");

            // A flush also retires reads that never reached the pins.
            bool flushed = reset_ns != 0 && stream == 1;
            if (!flushed && records != reads)
                host.fail(where + " for " + std::to_string(reads) + " READ commands at the pins");
            if (flushed && records - flagged > reads)
                host.fail(where + ", " + std::to_string(records - flagged) + " without the error flag, for " +
                          std::to_string(reads) + " READ commands at the pins");
            if (flushed && flushes != 1)
                host.fail(name + ": stream 1 holds " + std::to_string(flushes) + " FLUSH entries");
            if (flushed && retired_bursts)
                *retired_bursts += errors;
            if (reset_ns == 0 && stream == 1 && changes == 0)
                host.fail(name + ": lane 1 never stalled, so the frame does not test records around out_ready changes");
        }
        return true;
    });
}

void scenario_capture_burst_records()
{
    register_setup();

    // Run two seeds of the stream, because whether a burst completes beside
    // an out_ready change depends on the content.
    StreamOptions options;
    named_options("alternate-superblocks", options);
    std::shared_ptr<Prepared> prepared;
    for (uint64_t seed : {options.seed, uint64_t(23)}) {
        options.seed = seed;
        prepared = prepare(options, int(seed & 1));
        load_frame(prepared, false);
        std::printf("host: capture bursts: seed %lu, %d blocks of 64x64, lane mask %d\n", (unsigned long)seed,
                    blocks_64x64(prepared->stream), lanes_64x64(prepared->stream));
        captured_frame(prepared, "alternating frame, seed " + std::to_string(seed), 0);
    }

    // A flush can find no read in flight, but the three together must retire some.
    auto retired = std::make_shared<int>(0);
    for (uint64_t reset_ns : {3'000, 8'000, 13'000})
        captured_frame(prepared, "channel B held " + std::to_string(reset_ns / 1000) + " us", reset_ns, retired);
    host.steps.push_back([retired](uint64_t) {
        host.checks++;
        std::printf("host: capture bursts: the channel B flushes retired %d bursts\n", *retired);
        if (*retired == 0)
            host.fail("capture bursts: no channel B flush retired a read, so no record with the error flag was tested");
        return true;
    });
    host.steps.push_back(expect_register(REG_ID, 0xFFFFFFFF, ID_VALUE, 1'000'000, "access after the captures"));
}

extern "C" void tb_pin_probe(int reads_a, int reads_b, int error_bursts_a, int error_bursts_b, int pending_b,
                             long long host_words)
{
    pins.reads = {reads_a, reads_b};
    pins.error_bursts = {error_bursts_a, error_bursts_b};
    pins.pending_b = pending_b;
    pins.host_words = uint64_t(host_words);
}
