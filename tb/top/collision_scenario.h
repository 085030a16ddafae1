// Collision scenarios

constexpr uint32_t REG_SLOT_IN_USE = 0x0006;
constexpr uint32_t STATUS_FRAME_RUNNING = 1u << 1;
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
