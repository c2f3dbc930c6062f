"""Groups of a Liberty file as text, shared by scripts/top_tile_views.py and scripts/tile_view_tables.py."""
import re


def group_spans(text, opener):
    """(start, end) of each group whose head matches the regex opener (ending at its '{'), end past the closing brace."""
    spans = []
    for match in re.finditer(opener, text):
        if spans and match.start() < spans[-1][1]:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        spans.append((match.start(), end + 1))
    return spans
