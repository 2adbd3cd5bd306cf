# ============================================================================
# tool_run.py : verdicts and tool runs shared by the simulations
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


# Messages of one check, led by its name, and its tool runs
class Check:
    def __init__(self, name, time_limit):
        self.name = name
        self.time_limit = time_limit

    def say(self, message):
        print(f"{self.name}: {message}")

    def fail(self, message):
        self.say(f"FAIL: {message}")
        sys.exit(1)

    # Exit code and log of one tool run
    def run(self, command, log):
        self.say(" ".join(str(word) for word in command) + f" > {log}")
        with open(log, "w") as output:
            try:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=self.time_limit)
            except subprocess.TimeoutExpired:
                self.fail(f"{command[0]} ran past {self.time_limit} s, see {log}")
        return result.returncode, pathlib.Path(log).read_text()

    # Log of a tool run that must exit 0
    def run_passing(self, command, log):
        code, text = self.run(command, log)
        if code != 0:
            print(text[-3000:])
            self.fail(f"{command[0]} exited with {code}, see {log}")
        return text
