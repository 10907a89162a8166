#!/usr/bin/env python3
"""Power classes with a short table"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import power_classes

# Take the spare cells' line out of the table
if "spare cells" not in power_classes.CLASSES:
    sys.exit("power_classes_short_table: power_classes.py has no 'spare cells' line to take out")
power_classes.CLASSES = tuple(label for label in power_classes.CLASSES if label != "spare cells")

power_classes.main()
