import os
import sys

before, after, output = sys.argv[1:4]

# The check then reads the before GDS twice
os.symlink(os.path.abspath(before), output)
print("before_against_itself: %s links to %s" % (output, before))
