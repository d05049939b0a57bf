#!/bin/sh
set -u

repo=${1:-.}
if ! commit=$(git -C "$repo" rev-parse --verify -q HEAD); then
    echo "release: $repo is not a git checkout with a commit" >&2
    exit 1
fi
if ! changes=$(git -C "$repo" status --porcelain --untracked-files=all); then
    echo "release: git status failed in $repo" >&2
    exit 1
fi
if [ -n "$changes" ]; then
    echo "release: $repo differs from commit $commit; commit or remove these first:" >&2
    printf '%s\n' "$changes" | head -n 20 >&2
    exit 1
fi
echo "release: commit $commit, tree clean"
