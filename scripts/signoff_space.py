#!/usr/bin/env python3
"""Checks that the disk holds the planted faults' copies and the outputs of side-by-side sign-off runs."""

import argparse
import os
import sys
from pathlib import Path

GB = 1e9

# The sign-off puts each fault's copy of the project and its build in /var/tmp/signoff-*, whatever
# TMPDIR, TMP or TEMP say, and keeps as many copies at once as the run has cores (-j). Faults-only
# runs of the five release configurations with -j 2 (signoff 1.6d, build/ of 20 GB) measured the
# copies. A copy holds the project's files, every built file of up to 1 MB outside the sign-off's
# output folders, and those built files over 1 MB that the run reads: 0.45 GB for release 1.0 up to
# 0.56 GB for release 1.3 (its layout, hand-off views, frozen start and check tables). The first
# two parts are measured here on the tree as it stands, the third is release 1.3's figure, and the
# sum gets a quarter more for the faults' own builds and a configuration that reads more. A build
# of at most 3 GB is copied whole.
COPIES_FOLDER = Path("/var/tmp")
SMALL_FILE = 2**20
WHOLE_BUILD = 3 * 2**30
LARGE_READS = 0.56 * GB
COPY_MARGIN = 1.25

# A whole run's output folder (build/signoff/slic_1_3) held 1.5 GB.
OUTPUT_PER_RUN = 1.5 * GB
RESERVE_GB = 5.0


def fail(message):
    print(f"FAIL space: {message}")
    sys.exit(1)


def disk_use(path):
    return path.lstat().st_blocks * 512


def raise_error(error):
    raise error


def tree_size(root, skip):
    total = 0
    for folder, subfolders, files in os.walk(root, onerror=raise_error):
        subfolders[:] = [name for name in subfolders if Path(folder, name) not in skip]
        total += sum(disk_use(Path(folder, name)) for name in files)
    return total


def build_sizes(build):
    small = 0
    whole = 0
    for folder, subfolders, files in os.walk(build, onerror=raise_error):
        # The sign-off marks its output folders, and leaves them out of a copy.
        if ".signoff" in files or ".signoff" in subfolders:
            subfolders[:] = []
            continue
        for name in files:
            path = Path(folder, name)
            used = disk_use(path)
            whole += used
            if path.lstat().st_size <= SMALL_FILE:
                small += used
    return small, whole


def writable_folder(path, role):
    if not path.is_dir():
        fail(f"{role} {path} is not a folder")
    if not os.access(path, os.R_OK | os.W_OK | os.X_OK):
        fail(f"{role} {path} can't be written")
    return path.resolve()


def project_folders(root, copies):
    root_folder = writable_folder(root, "project root")
    build_link = root / "build"
    if not build_link.exists():
        fail(f"no build folder {build_link}")
    build = writable_folder(build_link, "build folder")
    return root_folder, build, writable_folder(copies, "copies folder")


def copy_size(root, build):
    try:
        project = tree_size(root, {root / "build", build})
        small, whole = build_sizes(build)
    except OSError as error:
        fail(f"can't size the project: {error}")
    large = whole - small if whole <= WHOLE_BUILD else LARGE_READS
    copy = (project + small + large) * COPY_MARGIN
    print(f"space: a copy takes {copy / GB:.2f} GB (project {project / GB:.2f} GB, built files "
          f"{small / GB:.2f} GB up to 1 MB and {large / GB:.2f} GB over it, of {whole / GB:.2f} GB built, "
          f"margin {COPY_MARGIN})")
    return copy


def report_earlier_copies(copies):
    try:
        leftovers = [path for path in copies.glob("signoff-*") if path.is_dir()]
        leftover_size = sum(tree_size(path, set()) for path in leftovers)
    except OSError as error:
        fail(f"can't size the earlier copies in {copies}: {error}")
    if leftovers:
        print(f"note: {copies} holds {leftover_size / GB:.2f} GB of earlier or running sign-offs' "
              f"copies ({len(leftovers)} folders)")


def space_needs(copies, copy_need, build, output_need, reserve):
    needs = {}
    for folder, need in ((copies, copy_need), (build, output_need)):
        device = folder.stat().st_dev
        folders, total = needs.get(device, ([], reserve))
        needs[device] = (folders + [folder], total + need)
    return list(needs.values())


def space_shortfalls(needs, quiet=False):
    short = []
    for folders, need in needs:
        status = os.statvfs(folders[0])
        free = status.f_bavail * status.f_frsize
        names = " and ".join(str(folder) for folder in folders)
        if not quiet:
            print(f"space: {free / GB:.1f} GB free on the disk of {names}, {need / GB:.1f} GB needed")
        if free < need:
            short.append(f"{free / GB:.1f} GB free on the disk of {names}, {need / GB:.1f} GB needed")
    return short


def check_space(root, copies_folder, copy_count, output_count, reserve_gb):
    root, build, copies = project_folders(root, copies_folder)
    copy = copy_size(root, build)
    report_earlier_copies(copies)

    # Need on each filesystem
    needs = space_needs(copies, copy_count * copy, build, output_count * OUTPUT_PER_RUN, reserve_gb * GB)
    print(f"space: copies {copy_count * copy / GB:.1f} GB in {copies}, outputs "
          f"{output_count * OUTPUT_PER_RUN / GB:.1f} GB in {build}, reserve {reserve_gb:.1f} GB")

    # Free space
    short = space_shortfalls(needs)
    if short:
        fail("; ".join(short))
    print(f"PASS space: {copy_count} fault copies and {output_count} output folders fit")
    return build, copies, copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=int, help="sign-off runs side by side")
    parser.add_argument("cores", type=int, help="cores of each run (-j)")
    parser.add_argument("--root", type=Path, default=Path("."), help="the project's root")
    parser.add_argument("--copies", type=Path, default=COPIES_FOLDER, help="folder of the fault copies")
    parser.add_argument("--reserve-gb", type=float, default=RESERVE_GB,
                        help="space left free for the rest of the machine's work")
    arguments = parser.parse_args()
    if arguments.runs < 1 or arguments.cores < 1:
        fail("runs and cores must be at least 1")

    count = arguments.runs * arguments.cores
    print(f"space: {arguments.runs} runs of {arguments.cores} cores keep {count} fault copies at once")
    _, copies, _ = check_space(arguments.root, arguments.copies, count, arguments.runs, arguments.reserve_gb)
    print(copies)


if __name__ == "__main__":
    main()
