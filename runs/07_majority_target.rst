Majority target: timing miss at frame_tag
=========================================

Flow run of commit afd3bbc (the framing start choosing the tag that a majority of links holds), stopped at global
routing. After the stock clock tree and repair at both corners the flow reported::

    [INFO RSZ-0094] Found 372 endpoints with setup violations.
        final | ... |   -1.170 |  -115.9 |   -5.5 |   15 | u_voter/frame_tag[1]

The path runs from the link front ends' tag outputs through eight 10-bit popcounts, their compares against the
participating count and a priority choice into frame_tag. The same rule also failed the top bench's link_errors
run, because a link one record and three words ahead still drew the start (runs 08 onward use the rule of commit
f49c84e instead). The run was stopped and its database discarded.
