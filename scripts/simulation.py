"""Simulation runs with a time limit."""

import os
import signal
import subprocess
import time


class Run:
    def __init__(self):
        self.code = None
        self.lines = []
        self.timed_out = False
        self.seconds = 0.0


def run(command, log_path, timeout, echo_prefix):
    """Run command in its own process group, and kill the group after timeout seconds."""
    result = Run()
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        def expire(*_):
            result.timed_out = True
            os.killpg(process.pid, signal.SIGKILL)

        previous = signal.signal(signal.SIGALRM, expire)
        signal.alarm(max(1, int(timeout)))
        try:
            for line in process.stdout:
                log.write(line)
                result.lines.append(line.rstrip("\n"))
                if line.startswith(echo_prefix):
                    print(line.rstrip(), flush=True)
            result.code = process.wait()
        finally:
            signal.alarm(0)
            signal.signal(signal.SIGALRM, previous)
    result.seconds = time.time() - start
    return result


def tail(result, skip_prefix, count=15):
    """Last lines of the log that the run did not echo."""
    lines = [line for line in result.lines[-2 * count:] if not line.startswith(skip_prefix)]
    return lines[-count:]
